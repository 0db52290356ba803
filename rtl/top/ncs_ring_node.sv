// Register ring node
module ncs_ring_node
  import ncs_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        rst_n,

  // Byte ring
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // Writable registers
  output logic [7:0]  ctrl,
  output logic [23:0] crs_thr,
  output logic        written,

  // Status copies
  input  logic [7:0]  status,
  input  logic [7:0]  cmd_count,
  input  logic [7:0]  res_count,
  input  logic [23:0] sweep_cycles
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_THR0 = 8'h02;
  localparam logic [7:0] ADDR_THR1 = 8'h03;
  localparam logic [7:0] ADDR_THR2 = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_CMD_COUNT = 8'h06;
  localparam logic [7:0] ADDR_RES_COUNT = 8'h07;
  localparam logic [7:0] ADDR_SWEEP0 = 8'h08;
  localparam logic [7:0] ADDR_SWEEP1 = 8'h09;
  localparam logic [7:0] ADDR_SWEEP2 = 8'h0A;

  localparam logic [7:0] CTRL_RESET = 8'h01;
  localparam logic [23:0] THR_RESET = 24'h001000;

  // Frame byte positions after the header
  localparam logic [1:0] BYTE_ADDRESS = 2'd1;
  localparam logic [1:0] BYTE_DATA = 2'd2;
  localparam logic [1:0] BYTE_STATUS = 2'd3;

  logic       in_frame;
  logic [1:0] position;
  logic       own;
  logic       write;
  logic [7:0] address;
  logic       accepted;

  logic       readable;
  logic       writable;
  logic [7:0] read_data;
  logic       take_write;
  logic [7:0] next_out;

  // Decode the frame address
  always_comb begin
    readable = address <= ADDR_SWEEP2;
    writable = address >= ADDR_CTRL && address <= ADDR_THR2;
    case (address)
      ADDR_ID:        read_data = BLOCK_ID;
      ADDR_CTRL:      read_data = ctrl;
      ADDR_THR0:      read_data = crs_thr[7:0];
      ADDR_THR1:      read_data = crs_thr[15:8];
      ADDR_THR2:      read_data = crs_thr[23:16];
      ADDR_STATUS:    read_data = status;
      ADDR_CMD_COUNT: read_data = cmd_count;
      ADDR_RES_COUNT: read_data = res_count;
      ADDR_SWEEP0:    read_data = sweep_cycles[7:0];
      ADDR_SWEEP1:    read_data = sweep_cycles[15:8];
      ADDR_SWEEP2:    read_data = sweep_cycles[23:16];
      default:        read_data = 8'h00;
    endcase
  end

  assign take_write = in_frame && position == BYTE_DATA && own && write && writable;

  // Pick the outgoing byte
  always_comb begin
    next_out = ring_in;
    if (in_frame && own) begin
      if (position == BYTE_DATA && !write && readable) begin
        next_out = read_data;
      end
      if (position == BYTE_STATUS) begin
        if (accepted) begin
          next_out = ring_in | 8'h01;
        end else begin
          // Flag the error and leave bit 0 as it came
          next_out = ring_in | 8'h02;
        end
      end
    end
  end

  // Track the frame, one register stage per byte
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ring_out <= 8'h00;
      in_frame <= 1'b0;
      position <= 2'd0;
      own <= 1'b0;
      write <= 1'b0;
      address <= 8'h00;
      accepted <= 1'b0;
    end else begin
      ring_out <= next_out;
      if (!in_frame) begin
        if (ring_in[7]) begin
          in_frame <= 1'b1;
          position <= BYTE_ADDRESS;
          own <= ring_in[5:0] == RING_ID;
          write <= ring_in[6];
        end
      end else begin
        position <= position + 2'd1;
        if (position == BYTE_ADDRESS) begin
          address <= ring_in;
        end
        if (position == BYTE_DATA) begin
          accepted <= write ? writable : readable;
        end
        if (position == BYTE_STATUS) begin
          in_frame <= 1'b0;
        end
      end
    end
  end

  // Writable registers
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
      crs_thr <= THR_RESET;
      written <= 1'b0;
    end else begin
      written <= take_write;
      if (take_write) begin
        case (address)
          ADDR_CTRL: ctrl <= ring_in;
          ADDR_THR0: crs_thr[7:0] <= ring_in;
          ADDR_THR1: crs_thr[15:8] <= ring_in;
          ADDR_THR2: crs_thr[23:16] <= ring_in;
          default: begin
          end
        endcase
      end
    end
  end

endmodule
