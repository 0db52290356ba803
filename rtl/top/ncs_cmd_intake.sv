// Command intake and command slots
module ncs_cmd_intake
  import ncs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ready_gate,

  // Command port
  input  logic                        cmd_valid,
  input  logic [47:0]                 cmd_data,
  output logic                        cmd_ready,

  // Ring copies
  input  logic                        enable,
  input  logic                        loaded,

  // Flagged results
  output logic                        flag_push,
  output logic [4:0]                  flag_tag,
  output logic [2:0]                  flag_carrier,
  input  logic                        flag_busy,

  // Slots, one per capture set
  output logic [1:0]                  slot_valid,
  output logic [1:0][4:0]             slot_tag,
  output logic [1:0][2:0]             slot_carrier,
  output logic [1:0][1:0]             slot_nid2,
  output logic [1:0]                  slot_duplex,
  output logic [1:0]                  slot_cp,
  output logic [1:0][LAG_W-1:0]       slot_lag_lo,
  output logic [1:0][LAG_W-1:0]       slot_lag_hi,
  output logic [1:0][POS_W-1:0]       slot_start_a,
  output logic [1:0][POS_W-1:0]       slot_start_b,
  input  logic                        release_slot,
  input  logic                        release_set,

  output logic [7:0]                  cmd_count
);

  // Window offsets and lag limits per duplex and cyclic prefix
  localparam logic [16:0] OFFSET_FDD_NORMAL = 17'd794;
  localparam logic [16:0] OFFSET_FDD_EXTENDED = 17'd864;
  localparam logic [16:0] OFFSET_TDD_NORMAL = 17'd1070;
  localparam logic [16:0] OFFSET_TDD_EXTENDED = 17'd1184;
  localparam logic [LAG_W-1:0] LAG_MIN_FDD_NORMAL = 10'd274;
  localparam logic [LAG_W-1:0] LAG_MIN_FDD_EXTENDED = 10'd320;
  localparam logic [LAG_W-1:0] LAG_MAX_FDD = 10'd769;
  localparam logic [LAG_W-1:0] LAG_MAX_TDD_NORMAL = 10'd493;
  localparam logic [LAG_W-1:0] LAG_MAX_TDD_EXTENDED = 10'd449;

  localparam logic [16:0] GRID_17 = 17'(GRID);
  localparam logic [16:0] HALF_FRAME_17 = 17'(HALF_FRAME);

  logic        ready_q;
  logic        accept;
  logic        alloc;

  // Stage 0: accepted command
  logic        command_valid;
  logic [47:0] command;

  // Stage 1: range checks and window offset
  logic        checked_valid;
  logic        checked_bad;
  logic [16:0] checked_diff;
  logic [4:0]  checked_tag;
  logic [2:0]  checked_carrier;
  logic [1:0]  checked_nid2;
  logic        checked_duplex;
  logic        checked_cp;
  logic [LAG_W-1:0] checked_lag_lo;
  logic [LAG_W-1:0] checked_lag_hi;

  // Command fields
  logic [4:0]       field_tag;
  logic [2:0]       field_carrier;
  logic [1:0]       field_nid2;
  logic [15:0]      field_pos;
  logic             field_duplex;
  logic             field_cp;
  logic [LAG_W-1:0] field_lag_lo;
  logic [LAG_W-1:0] field_lag_hi;

  logic [16:0]      offset;
  logic [LAG_W-1:0] lag_min;
  logic [LAG_W-1:0] lag_max;
  logic             range_bad;

  logic [16:0]      start_a;
  logic [16:0]      start_b;

  assign cmd_ready = ready_q && ready_gate;
  assign accept = cmd_valid && cmd_ready;

  assign field_tag = command[4:0];
  assign field_carrier = command[7:5];
  assign field_nid2 = command[9:8];
  assign field_pos = command[25:10];
  assign field_duplex = command[26];
  assign field_cp = command[27];
  assign field_lag_lo = command[37:28];
  assign field_lag_hi = command[47:38];

  // Look up the mode
  always_comb begin
    case ({field_duplex, field_cp})
      2'b00: begin
        offset = OFFSET_FDD_NORMAL;
        lag_min = LAG_MIN_FDD_NORMAL;
        lag_max = LAG_MAX_FDD;
      end
      2'b01: begin
        offset = OFFSET_FDD_EXTENDED;
        lag_min = LAG_MIN_FDD_EXTENDED;
        lag_max = LAG_MAX_FDD;
      end
      2'b10: begin
        offset = OFFSET_TDD_NORMAL;
        lag_min = '0;
        lag_max = LAG_MAX_TDD_NORMAL;
      end
      default: begin
        offset = OFFSET_TDD_EXTENDED;
        lag_min = '0;
        lag_max = LAG_MAX_TDD_EXTENDED;
      end
    endcase
  end

  assign range_bad = field_nid2 == 2'd3
                  || {1'b0, field_pos} >= GRID_17
                  || field_lag_lo < lag_min
                  || field_lag_hi > lag_max
                  || field_lag_lo > field_lag_hi;

  // Take the window starts modulo the grid
  always_comb begin
    if (checked_diff[16]) begin
      start_a = checked_diff + GRID_17;
    end else begin
      start_a = checked_diff;
    end
    if (checked_diff[16] || checked_diff < HALF_FRAME_17) begin
      start_b = checked_diff + HALF_FRAME_17;
    end else begin
      start_b = checked_diff - HALF_FRAME_17;
    end
  end

  // Drop cmd_ready for the cycles a command takes to reach its slot, because until then it is not
  // known whether it needs a capture set or the flagged-result slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      command_valid <= 1'b0;
      checked_valid <= 1'b0;
      flag_push <= 1'b0;
      alloc <= 1'b0;
      slot_valid <= 2'b00;
      cmd_count <= 8'd0;
    end else begin
      ready_q <= !accept && !command_valid && !checked_valid && !flag_push
              && loaded && enable && !slot_valid[alloc] && !flag_busy;
      command_valid <= accept;
      checked_valid <= command_valid;
      flag_push <= checked_valid && checked_bad;
      if (accept) begin
        cmd_count <= cmd_count + 8'd1;
      end
      if (release_slot) begin
        slot_valid[release_set] <= 1'b0;
      end
      if (checked_valid && !checked_bad) begin
        slot_valid[alloc] <= 1'b1;
        alloc <= !alloc;
      end
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (accept) begin
      command <= cmd_data;
    end
    checked_bad <= range_bad;
    checked_diff <= {1'b0, field_pos} - offset;
    checked_tag <= field_tag;
    checked_carrier <= field_carrier;
    checked_nid2 <= field_nid2;
    checked_duplex <= field_duplex;
    checked_cp <= field_cp;
    checked_lag_lo <= field_lag_lo;
    checked_lag_hi <= field_lag_hi;
    flag_tag <= checked_tag;
    flag_carrier <= checked_carrier;
  end

  // Fill the next slot
  always_ff @(posedge clk) begin
    if (checked_valid && !checked_bad) begin
      slot_tag[alloc] <= checked_tag;
      slot_carrier[alloc] <= checked_carrier;
      slot_nid2[alloc] <= checked_nid2;
      slot_duplex[alloc] <= checked_duplex;
      slot_cp[alloc] <= checked_cp;
      slot_lag_lo[alloc] <= checked_lag_lo;
      slot_lag_hi[alloc] <= checked_lag_hi;
      slot_start_a[alloc] <= start_a[POS_W-1:0];
      slot_start_b[alloc] <= start_b[POS_W-1:0];
    end
  end

endmodule
