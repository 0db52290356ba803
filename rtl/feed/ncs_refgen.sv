// Reference generator
module ncs_refgen
  import ncs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Requests
  input  logic        gen_valid,
  input  logic        gen_crs,
  input  logic [1:0]  gen_nid2,
  input  logic [2:0]  gen_cell,
  input  logic [8:0]  gen_pci,
  input  logic [4:0]  gen_ns,
  input  logic [2:0]  gen_sym,
  input  logic        gen_cp,
  output logic        gen_ready,
  output logic        gen_done,

  // Reference write bus
  output logic [63:0] wr_data,
  output logic [7:0]  wr_addr,
  output logic [3:0]  wr_we,
  output logic [3:0]  wr_sel
);

  typedef enum logic [1:0] {
    IDLE,
    GOLD,
    FEED,
    DRAIN
  } state_t;

  logic               generator_open;
  logic               generator_clk;
  state_t             state;
  logic               start;
  logic               crs;
  logic [1:0]         nid2;
  logic [2:0]         slot;
  logic [8:0]         pci;
  logic [2:0]         sym;
  logic [2:0]         pci_mod6;
  logic [2:0]         crs_shift;
  logic [6:0]         bin;
  logic [8:0]         frames_left;
  logic               gold_ready;
  logic [23:0]        gold_bits;
  logic               map_valid;
  logic [6:0]         map_index;
  logic signed [1:0]  map_re;
  logic signed [1:0]  map_im;
  logic               ifft_valid;
  logic [6:0]         ifft_index;
  logic signed [16:0] ifft_re;
  logic signed [16:0] ifft_im;
  logic               quant_valid;
  logic [6:0]         quant_index;
  logic [3:0]         quant_sample;
  logic               pack_done;

  // Gate the generator between requests
  // The gate stays open until done has fallen and the state is back in IDLE,
  // because both of them need edges after the last reference write.
  assign generator_open = gen_valid || (state != IDLE) || pack_done || !rst_n;

  ncs_clock_gate u_gate_generator (
    .clk         (clk),
    .enable      (generator_open),
    .test_enable (test_mode),
    .gclk        (generator_clk)
  );

  assign gen_ready = rst_n && (state == IDLE);
  assign start = gen_valid && gen_ready;
  assign gen_done = pack_done;

  // Hold the request
  always_ff @(posedge generator_clk) begin
    if (start) begin
      crs <= gen_crs;
      nid2 <= gen_nid2;
      slot <= gen_cell;
      pci <= gen_pci;
      sym <= gen_sym;
    end
  end

  // Offset the CRS elements by (v + pci mod 6) mod 6
  assign pci_mod6 = 3'(pci % 9'd6);

  always_ff @(posedge generator_clk) begin
    if (sym == 3'd0) begin
      crs_shift <= pci_mod6;
    end else if (pci_mod6 >= 3'd3) begin
      crs_shift <= pci_mod6 - 3'd3;
    end else begin
      crs_shift <= pci_mod6 + 3'd3;
    end
  end

  // Sequence the request
  // The bin counter steps on every edge so that the IFFT keeps flushing, and restarts with the first frame.
  always_ff @(posedge generator_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bin <= 7'd0;
      frames_left <= 9'd0;
    end else begin
      bin <= bin + 7'd1;
      case (state)
        IDLE: begin
          if (start && gen_crs) begin
            state <= GOLD;
          end else if (start) begin
            state <= FEED;
            bin <= 7'd0;
          end
          frames_left <= gen_crs ? 9'd0 : 9'(HYPOTHESES - 1);
        end
        GOLD: begin
          if (gold_ready) begin
            state <= FEED;
            bin <= 7'd0;
          end
        end
        FEED: begin
          if (bin == 7'd127) begin
            frames_left <= frames_left - 9'd1;
            if (frames_left == 9'd0) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (pack_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  ncs_refgen_gold u_gold (
    .clk   (generator_clk),
    .rst_n (rst_n),
    .start (start && gen_crs),
    .pci   (gen_pci),
    .ns    (gen_ns),
    .sym   (gen_sym),
    .cp    (gen_cp),
    .ready (gold_ready),
    .bits  (gold_bits)
  );

  ncs_refgen_map u_map (
    .clk       (generator_clk),
    .rst_n     (rst_n),
    .start     (start),
    .crs       (crs),
    .nid2      (nid2),
    .crs_shift (crs_shift),
    .crs_bits  (gold_bits),
    .in_valid  (state == FEED),
    .in_bin    (bin),
    .out_valid (map_valid),
    .out_index (map_index),
    .out_re    (map_re),
    .out_im    (map_im)
  );

  ncs_refgen_ifft u_ifft (
    .clk       (generator_clk),
    .rst_n     (rst_n),
    .in_valid  (map_valid),
    .in_index  (map_index),
    .in_re     (map_re),
    .in_im     (map_im),
    .out_valid (ifft_valid),
    .out_index (ifft_index),
    .out_re    (ifft_re),
    .out_im    (ifft_im)
  );

  ncs_refgen_quant u_quant (
    .clk        (generator_clk),
    .rst_n      (rst_n),
    .crs        (crs),
    .in_valid   (ifft_valid),
    .in_index   (ifft_index),
    .in_re      (ifft_re),
    .in_im      (ifft_im),
    .out_valid  (quant_valid),
    .out_index  (quant_index),
    .out_sample (quant_sample)
  );

  ncs_refgen_pack u_pack (
    .clk       (generator_clk),
    .rst_n     (rst_n),
    .start     (start),
    .crs       (crs),
    .slot      (slot),
    .in_valid  (quant_valid),
    .in_index  (quant_index),
    .in_sample (quant_sample),
    .wr_data   (wr_data),
    .wr_addr   (wr_addr),
    .wr_we     (wr_we),
    .wr_sel    (wr_sel),
    .done      (pack_done)
  );

endmodule
