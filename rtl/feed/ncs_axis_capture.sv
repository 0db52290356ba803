// Sample stream intake
module ncs_axis_capture
  import ncs_pkg::*;
#(
  parameter int FIFO_DEPTH = 8,
  localparam int LEVEL_W = $clog2(FIFO_DEPTH) + 1
) (
  input  logic                  fe_clk,
  input  logic                  rst_n,
  input  logic                  quiet_n,

  // Stream pins
  input  logic [31:0]           s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tuser,
  output logic                  s_axis_tready,

  // FIFO write side
  input  logic [LEVEL_W-1:0]    fifo_level,
  output logic                  fifo_write,
  output logic [32+POS_W:0]     fifo_entry
);

  logic [31:0]      tdata_q;
  logic             tuser_q;
  logic             tvalid_q;
  logic             tready_q;
  logic             tready_pin_q;
  logic             beat;
  logic [POS_W-1:0] position_q;
  logic             position_valid_q;
  logic [POS_W-1:0] beat_position;
  logic             beat_position_valid;
  logic [LEVEL_W:0] level_bound;

  // Register the stream pins
  always_ff @(posedge fe_clk) begin
    tdata_q <= s_axis_tdata;
    tuser_q <= s_axis_tuser;
  end

  always_ff @(posedge fe_clk) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      tready_pin_q <= 1'b0;
    end else begin
      tvalid_q <= s_axis_tvalid;
      tready_pin_q <= tready_q;
    end
  end

  // Take a beat where valid and ready met at the pin
  assign beat = tvalid_q & tready_pin_q;

  // Number the beat on the sample grid
  assign beat_position = tuser_q ? '0 : position_q;
  assign beat_position_valid = tuser_q | position_valid_q;

  always_ff @(posedge fe_clk) begin
    if (!rst_n) begin
      position_q <= '0;
      position_valid_q <= 1'b0;
    end else if (beat) begin
      position_valid_q <= beat_position_valid;
      if (beat_position == POS_W'(GRID - 1)) begin
        position_q <= '0;
      end else begin
        position_q <= beat_position + 1'b1;
      end
    end
  end

  assign fifo_write = beat;
  assign fifo_entry = {tdata_q, beat_position, beat_position_valid};

  // Keep room for the beat in the pin register and one more
  // quiet_n falls one edge before rst_n, so no beat is taken at an edge at
  // which the registers behind the pin are in reset.
  assign level_bound = fifo_level + beat + tready_q;

  always_ff @(posedge fe_clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= quiet_n && level_bound <= (LEVEL_W + 1)'(FIFO_DEPTH - 1);
    end
  end

  assign s_axis_tready = tready_q;

endmodule
