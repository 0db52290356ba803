// Sample banks
module ncs_sample_banks (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Capture writes (window 2s + o)
  input  logic [7:0]          write,
  input  logic [3:0][7:0]     write_addr,
  input  logic [1:0][63:0]    write_data,

  // Reads (one address per occurrence)
  input  logic [7:0]          read,
  input  logic [1:0][7:0]     read_addr,
  output logic [7:0][63:0]    read_data
);

  // Give a capture write the bank over a read
  // The two never meet in one bank, because a set is read only after its
  // capture is done.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0] addr;
    logic       ce;
    logic       bank_clk;

    assign addr = write[bank] ? write_addr[bank/2] : read_addr[(bank/2)%2];
    assign ce = write[bank] | read[bank];

    // Clock each bank only for its own accesses
    // The strobes are registers, so a strobe opens the gate for the edge that
    // performs its access. Read data is used only in the cycle after a read,
    // so the word that rd_out holds between accesses is never taken.
    ncs_clock_gate u_gate_bank (
      .clk         (clk),
      .enable      (ce | ~rst_n),
      .test_enable (test_mode),
      .gclk        (bank_clk)
    );

    ncs_sram_256x64 u_sram (
      .clk   (bank_clk),
      .ce    (ce),
      .we    (write[bank]),
      .addr  (addr),
      .wdata (write_data[bank%2]),
      .rdata (read_data[bank])
    );
  end

endmodule
