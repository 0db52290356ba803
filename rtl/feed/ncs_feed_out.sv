// Broadcast output registers
module ncs_feed_out (
  input  logic          clk,
  input  logic          sample_clk,
  input  logic          rst_n,

  input  logic [127:0]  smp_data_next,
  input  logic          smp_valid_next,
  input  logic          smp_first_next,
  input  logic          smp_last_next,
  input  logic [63:0]   ref_data_next,
  input  logic [7:0]    ref_addr_next,
  input  logic [3:0]    ref_we_next,
  input  logic [3:0]    ref_sel_next,

  output logic [127:0]  smp_data,
  output logic          smp_valid,
  output logic          smp_first,
  output logic          smp_last,
  output logic [63:0]   ref_data,
  output logic [7:0]    ref_addr,
  output logic [3:0]    ref_we,
  output logic [3:0]    ref_sel
);

  // Register the sample bus on the reader's clock
  always_ff @(posedge sample_clk) begin
    smp_data <= smp_data_next;
  end

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      smp_last <= 1'b0;
    end else begin
      smp_valid <= smp_valid_next;
      smp_first <= smp_first_next;
      smp_last <= smp_last_next;
    end
  end

  // Register the reference bus on the free-running clock
  // It carries the generator's writes and, during reads, the pass base
  // address, so neither of those gates may hold it.
  always_ff @(posedge clk) begin
    ref_data <= ref_data_next;
    ref_addr <= ref_addr_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_we <= '0;
      ref_sel <= '0;
    end else begin
      ref_we <= ref_we_next;
      ref_sel <= ref_sel_next;
    end
  end

endmodule
