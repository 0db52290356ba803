// Sample banks
module ncs_sample_banks (
  input  logic                clk,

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

    assign addr = write[bank] ? write_addr[bank/2] : read_addr[(bank/2)%2];

    ncs_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (write[bank] | read[bank]),
      .we    (write[bank]),
      .addr  (addr),
      .wdata (write_data[bank%2]),
      .rdata (read_data[bank])
    );
  end

endmodule
