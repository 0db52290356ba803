// Reference packer and write sequencer
module ncs_refgen_pack
  import ncs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        crs,
  input  logic [2:0]  slot,

  input  logic        in_valid,
  input  logic [6:0]  in_index,
  input  logic [3:0]  in_sample,

  output logic [63:0] wr_data,
  output logic [7:0]  wr_addr,
  output logic [3:0]  wr_we,
  output logic [3:0]  wr_sel,
  output logic        done
);

  localparam int HISTORY = 120;
  localparam logic [7:0] LANE4_BASE = 8'd192;

  logic [3:0]  history [1:HISTORY];
  logic [63:0] word_data;
  logic [2:0]  word;
  logic        word_ready;
  logic        frame_end;
  logic        last_frame;
  logic        last_written;
  logic [2:0]  lane;
  logic [1:0]  slice;
  logic [4:0]  pass;
  logic [8:0]  hypothesis;
  logic [7:0]  address;
  logic [1:0]  macro;

  // Delay the quantized samples
  // Output index v carries sample bitrev7(v), so word bitrev3(v[2:0]) is complete at v = 120 + v[2:0]
  // and its other fifteen samples sit every eighth place behind.
  always_ff @(posedge clk) begin
    history[1] <= in_sample;
    for (int i = 2; i <= HISTORY; i++) begin
      history[i] <= history[i-1];
    end
  end

  // Assemble the completed word in natural order
  for (genvar k = 0; k < 16; k++) begin : g_slot
    localparam int ARRIVAL = 15 - k;
    localparam logic [3:0] POSITION = {ARRIVAL[0], ARRIVAL[1], ARRIVAL[2], ARRIVAL[3]};
    if (k == 0) begin : g_newest
      assign word_data[4*POSITION +: 4] = in_sample;
    end else begin : g_older
      assign word_data[4*POSITION +: 4] = history[8*k];
    end
  end

  assign word = {in_index[0], in_index[1], in_index[2]};
  assign word_ready = in_valid && (in_index[6:3] == 4'hF);
  assign frame_end = in_valid && (in_index == 7'd127);
  assign last_frame = crs || (hypothesis == 9'(HYPOTHESES - 1));

  // Place the word
  always_comb begin
    if (crs) begin
      address = 8'(CRS_BASE) + {4'd0, slot[2], word};
      macro = slot[1:0];
    end else if (lane < 3'd4) begin
      address = {pass, word};
      macro = lane[1:0];
    end else begin
      address = LANE4_BASE + {2'd0, pass, word[2]};
      macro = word[1:0];
    end
  end

  // Drive the write bus
  always_ff @(posedge clk) begin
    if (word_ready) begin
      wr_data <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_addr <= 8'd0;
      wr_we <= 4'd0;
      wr_sel <= 4'd0;
    end else if (word_ready) begin
      wr_addr <= address;
      wr_we <= 4'b0001 << macro;
      wr_sel <= crs ? 4'b0001 : 4'b0001 << slice;
    end else begin
      wr_we <= 4'd0;
      wr_sel <= 4'd0;
    end
  end

  // Step through lanes, slices and passes
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lane <= 3'd0;
      slice <= 2'd0;
      pass <= 5'd0;
      hypothesis <= 9'd0;
    end else if (frame_end) begin
      hypothesis <= hypothesis + 9'd1;
      if (lane != 3'(LANES - 1)) begin
        lane <= lane + 3'd1;
      end else begin
        lane <= 3'd0;
        slice <= slice + 2'd1;
        if (slice == 2'(SLICES - 1)) begin
          pass <= pass + 5'd1;
        end
      end
    end
  end

  // Signal the cycle after the last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_written <= 1'b0;
      done <= 1'b0;
    end else begin
      last_written <= frame_end && last_frame;
      done <= last_written;
    end
  end

endmodule
