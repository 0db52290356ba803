// Slice reference store
module ncs_slice_refstore
  import ncs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Input stage
  input  logic             smp_valid_q,
  input  logic             smp_first_q,
  input  logic             smp_last_q,
  input  logic [63:0]      ref_data_q,
  input  logic [7:0]       ref_addr_q,
  input  logic [3:0]       ref_we_q,
  input  logic             ref_sel_q,

  // Words for lanes 0 to 3, one macro each
  output logic [3:0][63:0] lane_word,
  output logic             lane_load,

  // Word for lane 4, spread over the four macros
  output logic [63:0]      late_word,
  output logic             late_load
);

  localparam bit HAS_LATE = LANES > 4;

  logic       pass_start;
  logic       pass_busy;
  logic [4:0] beat_count;
  logic [4:0] beat;
  logic [7:0] base_q;
  logic [7:0] next_word_addr;
  logic [7:0] late_addr;
  logic       word_read_q;
  logic       lane_read;
  logic [3:0] late_read_q;
  logic [3:0] write_q;
  logic [63:0] write_data_q;
  logic        reset_q;

  // Track the beat at the input stage
  assign pass_start = smp_valid_q & smp_first_q;
  assign pass_busy  = smp_valid_q & ~smp_last_q;
  assign beat       = pass_start ? 5'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (smp_valid_q) begin
      beat_count <= beat + 5'd1;
    end
  end

  // Hold the base that ref_addr showed before the first beat
  always_ff @(posedge clk) begin
    if (!pass_busy) begin
      base_q <= ref_addr_q;
    end
  end

  assign next_word_addr = base_q + {5'd0, beat[4:2]} + 8'd1;
  assign late_addr      = 8'd192 + {2'b00, base_q[7:3], beat[4]};

  // Schedule reads
  // Lanes 0 to 3 read word n while the input stage holds beat 4n, and lane 4
  // reads its word from macro (n & 3) one cycle later, when that macro is free.
  // The first read is enabled straight from smp_first_q because the pass is not
  // known a cycle earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_read_q <= 1'b0;
      lane_load   <= 1'b0;
      write_q     <= '0;
    end else begin
      word_read_q <= pass_busy & (beat[1:0] == 2'd3);
      lane_load   <= lane_read;
      write_q     <= ref_we_q & {4{ref_sel_q}};
    end
  end

  assign lane_read = pass_start | word_read_q;

  always_ff @(posedge clk) begin
    write_data_q <= ref_data_q;
  end

  // Register the reset for the macro gates
  // rst_n arrives late in the cycle, and the gates take the clock well ahead
  // of the registers, so the port cannot reach their enables in time.
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [7:0] addr_q;
    logic       ce;
    logic       sram_clk;

    always_ff @(posedge clk) begin
      if (!pass_busy) begin
        addr_q <= ref_addr_q;
      end else if (beat[1:0] == 2'd3) begin
        addr_q <= next_word_addr;
      end else if (HAS_LATE && beat[1:0] == 2'd0 && beat[3:2] == 2'(m)) begin
        addr_q <= late_addr;
      end
    end

    assign ce = write_q[m] | lane_read | late_read_q[m];

    // Pass only the edges that sample ce
    // A closed macro keeps rd_out where the model would drive X. Nothing reads
    // rd_out outside the cycle after its access (lane_load, late_select_q).
    ncs_clock_gate u_gate_sram (
      .clk         (clk),
      .enable      (ce | reset_q),
      .test_enable (test_mode),
      .gclk        (sram_clk)
    );

    ncs_sram_256x64 u_sram (
      .clk   (sram_clk),
      .ce    (ce),
      .we    (write_q[m]),
      .addr  (addr_q),
      .wdata (write_data_q),
      .rdata (lane_word[m])
    );
  end

  // Lane 4 reads
  if (HAS_LATE) begin : g_late
    logic [3:0] late_select_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late_read_q   <= '0;
        late_select_q <= '0;
        late_load     <= 1'b0;
      end else begin
        late_read_q   <= {4{pass_busy & (beat[1:0] == 2'd0)}} & (4'd1 << beat[3:2]);
        late_select_q <= late_read_q;
        late_load     <= |late_read_q;
      end
    end
    assign late_word = ({64{late_select_q[0]}} & lane_word[0])
                     | ({64{late_select_q[1]}} & lane_word[1])
                     | ({64{late_select_q[2]}} & lane_word[2])
                     | ({64{late_select_q[3]}} & lane_word[3]);
  end else begin : g_no_late
    assign late_read_q = '0;
    assign late_load   = 1'b0;
    assign late_word   = '0;
  end

endmodule
