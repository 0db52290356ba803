// Slice input registers and sample distribution
module ncs_slice_input
  import ncs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Pins
  input  logic [127:0]                 smp_data,
  input  logic                         smp_valid,
  input  logic                         smp_first,
  input  logic                         smp_last,
  input  logic [63:0]                  ref_data,
  input  logic [7:0]                   ref_addr,
  input  logic [3:0]                   ref_we,
  input  logic                         ref_sel,

  // Input stage
  output logic                         smp_valid_q,
  output logic                         smp_first_q,
  output logic                         smp_last_q,
  output logic [63:0]                  ref_data_q,
  output logic [7:0]                   ref_addr_q,
  output logic [3:0]                   ref_we_q,
  output logic                         ref_sel_q,

  // Distribution stage, indexed [antenna][sample][I/Q]
  output logic [1:0][3:0][1:0][7:0]    dist_x,
  output logic [1:0][3:0][1:0][9:0]    dist_x3,

  // Distribution stage a cycle later, for lane 4
  output logic [1:0][3:0][1:0][7:0]    late_x,
  output logic [1:0][3:0][1:0][9:0]    late_x3
);

  logic [1:0][3:0][1:0][7:0] smp_data_q;

  // Pin-edge control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_first_q <= 1'b0;
      smp_last_q  <= 1'b0;
      ref_we_q    <= '0;
      ref_sel_q   <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_first_q <= smp_first;
      smp_last_q  <= smp_last;
      ref_we_q    <= ref_we;
      ref_sel_q   <= ref_sel;
    end
  end

  // Pin-edge data
  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    ref_data_q <= ref_data;
    ref_addr_q <= ref_addr;
  end

  // Distribute x and 3x
  for (genvar a = 0; a < 2; a++) begin : g_antenna
    for (genvar k = 0; k < 4; k++) begin : g_sample
      for (genvar c = 0; c < 2; c++) begin : g_part
        logic [9:0] single;
        logic [9:0] triple;

        assign single = {{2{smp_data_q[a][k][c][7]}}, smp_data_q[a][k][c]};
        assign triple = single + {single[8:0], 1'b0};

        always_ff @(posedge clk) begin
          dist_x[a][k][c]  <= smp_data_q[a][k][c];
          dist_x3[a][k][c] <= triple;
        end
      end
    end
  end

  // Delay the samples for lane 4
  if (LANES > 4) begin : g_late
    always_ff @(posedge clk) begin
      late_x  <= dist_x;
      late_x3 <= dist_x3;
    end
  end else begin : g_no_late
    assign late_x  = '0;
    assign late_x3 = '0;
  end

endmodule
