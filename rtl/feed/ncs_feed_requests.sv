// Request port registers
module ncs_feed_requests
  import ncs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Pins
  input  logic                cap_valid,
  input  logic                cap_set,
  input  logic [POS_W-1:0]    cap_start_a,
  input  logic [POS_W-1:0]    cap_start_b,
  output logic                cap_ready,
  output logic                cap_done,
  output logic                cap_done_set,

  input  logic                gen_valid,
  input  logic                gen_crs,
  input  logic [1:0]          gen_nid2,
  input  logic [2:0]          gen_cell,
  input  logic [8:0]          gen_pci,
  input  logic [4:0]          gen_ns,
  input  logic [2:0]          gen_sym,
  input  logic                gen_cp,
  output logic                gen_ready,
  output logic                gen_done,

  input  logic                rd_valid,
  input  logic                rd_set,
  input  logic [LAG_W-1:0]    rd_lag_lo,
  input  logic [LAG_W-1:0]    rd_lag_hi,
  input  logic [7:0]          rd_base,
  input  logic [4:0]          rd_passes,
  input  logic                rd_both,
  output logic                rd_ready,

  // Capture control
  output logic                capture_valid,
  output logic                capture_set,
  output logic [POS_W-1:0]    capture_start_a,
  output logic [POS_W-1:0]    capture_start_b,
  input  logic [1:0]          capture_busy,
  input  logic                capture_done,
  input  logic                capture_done_set,

  // Reference generator
  output logic                generate_valid,
  output logic                generate_crs,
  output logic [1:0]          generate_nid2,
  output logic [2:0]          generate_cell,
  output logic [8:0]          generate_pci,
  output logic [4:0]          generate_ns,
  output logic [2:0]          generate_sym,
  output logic                generate_cp,
  input  logic                generate_ready,
  input  logic                generate_done,

  // Bank reader
  output logic                read_valid,
  output logic                read_set,
  output logic [LAG_W-1:0]    read_lag_lo,
  output logic [LAG_W-1:0]    read_lag_hi,
  output logic [7:0]          read_base,
  output logic [4:0]          read_passes,
  output logic                read_both,
  input  logic                read_ready
);

  // Register the request strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      generate_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      capture_valid <= cap_valid;
      generate_valid <= gen_valid;
      read_valid <= rd_valid;
    end
  end

  // Register the request fields
  always_ff @(posedge clk) begin
    capture_set <= cap_set;
    capture_start_a <= cap_start_a;
    capture_start_b <= cap_start_b;
    generate_crs <= gen_crs;
    generate_nid2 <= gen_nid2;
    generate_cell <= gen_cell;
    generate_pci <= gen_pci;
    generate_ns <= gen_ns;
    generate_sym <= gen_sym;
    generate_cp <= gen_cp;
    read_set <= rd_set;
    read_lag_lo <= rd_lag_lo;
    read_lag_hi <= rd_lag_hi;
    read_base <= rd_base;
    read_passes <= rd_passes;
    read_both <= rd_both;
  end

  // Register the status outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_ready <= 1'b0;
      cap_done <= 1'b0;
      cap_done_set <= 1'b0;
      gen_ready <= 1'b0;
      gen_done <= 1'b0;
      rd_ready <= 1'b0;
    end else begin
      cap_ready <= ~capture_busy[capture_set];
      cap_done <= capture_done;
      cap_done_set <= capture_done_set;
      gen_ready <= generate_ready;
      gen_done <= generate_done;
      rd_ready <= read_ready;
    end
  end

endmodule
