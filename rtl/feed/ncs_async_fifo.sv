// Asynchronous FIFO with Gray pointers
module ncs_async_fifo #(
  parameter int WIDTH = 49,
  parameter int DEPTH = 8,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  // Write side
  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              wr_en,
  input  logic [WIDTH-1:0]  wr_data,
  output logic [ADDR_W:0]   wr_level,

  // Read side
  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_enable,
  output logic              rd_valid,
  output logic [WIDTH-1:0]  rd_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR_W:0]  write_binary_q;
  logic [ADDR_W:0]  write_gray_q;
  logic [ADDR_W:0]  write_binary_next;
  logic [ADDR_W:0]  read_gray_write_side;
  logic [ADDR_W:0]  read_binary_write_side;

  logic [ADDR_W:0]  read_binary_q;
  logic [ADDR_W:0]  read_gray_q;
  logic [ADDR_W:0]  read_binary_next;
  logic [ADDR_W:0]  write_gray_read_side;
  logic             empty;
  logic             pop;
  logic [DEPTH-1:0] read_select_q;
  logic [WIDTH-1:0] head;
  logic             read_valid_q;
  logic [WIDTH-1:0] read_data_q;

  // Advance the write pointer
  assign write_binary_next = write_binary_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (wr_en) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store the entry
  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      memory[write_binary_q[ADDR_W-1:0]] <= wr_data;
    end
  end

  // Bring the read pointer over and count the entries held
  ncs_sync #(.WIDTH(ADDR_W + 1)) u_read_pointer_sync (
    .clk (wr_clk),
    .d   (read_gray_q),
    .q   (read_gray_write_side)
  );

  assign read_binary_write_side[ADDR_W] = read_gray_write_side[ADDR_W];

  for (genvar i = ADDR_W - 1; i >= 0; i--) begin : g_gray_to_binary
    assign read_binary_write_side[i] = read_binary_write_side[i+1] ^ read_gray_write_side[i];
  end

  assign wr_level = write_binary_q - read_binary_write_side;

  // Bring the write pointer over
  ncs_sync #(.WIDTH(ADDR_W + 1)) u_write_pointer_sync (
    .clk (rd_clk),
    .d   (write_gray_q),
    .q   (write_gray_read_side)
  );

  // Pop one entry per cycle into the output register
  assign empty = read_gray_q == write_gray_read_side;
  assign pop = rd_enable & ~empty;
  assign read_binary_next = read_binary_q + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
      read_select_q <= DEPTH'(1);
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= pop;
      if (pop) begin
        read_binary_q <= read_binary_next;
        read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
    end
  end

  // Select the head entry with a one-hot copy of the read pointer
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | ({WIDTH{read_select_q[entry]}} & memory[entry]);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      read_data_q <= head;
    end
  end

  assign rd_valid = read_valid_q;
  assign rd_data = read_data_q;

endmodule
