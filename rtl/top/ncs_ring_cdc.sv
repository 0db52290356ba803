// Ring register crossing between cfg_clk and clk
module ncs_ring_cdc (
  // Ring side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [7:0]  cfg_ctrl,
  input  logic [23:0] cfg_crs_thr,
  input  logic        cfg_written,
  output logic [7:0]  cfg_status,
  output logic [7:0]  cfg_cmd_count,
  output logic [7:0]  cfg_res_count,
  output logic [23:0] cfg_sweep_cycles,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_busy,
  input  logic        core_refs_valid,
  input  logic [7:0]  core_cmd_count,
  input  logic [7:0]  core_res_count,
  input  logic [23:0] core_sweep_cycles,
  output logic        core_enable,
  output logic [23:0] core_crs_thr,
  output logic        core_loaded
);

  localparam logic [23:0] THR_RESET = 24'h001000;
  localparam int STATUS_W = 43;

  // Register copy toward the core
  logic                copy_pending;
  logic                copy_request;
  logic [24:0]         copy_data;
  logic                copy_ack;
  logic                copy_ack_sync;
  logic                copy_request_sync;
  logic                copy_launch;
  logic                copy_take;

  // Status toward the ring
  logic                status_request;
  logic [STATUS_W-1:0] status_data;
  logic                status_ack;
  logic                status_ack_sync;
  logic                status_request_sync;
  logic                status_launch;
  logic                status_take;
  logic                status_taken;
  logic                copy_asked;

  ncs_sync u_copy_ack_sync (
    .clk (cfg_clk),
    .d   (copy_ack),
    .q   (copy_ack_sync)
  );

  ncs_sync u_copy_request_sync (
    .clk (clk),
    .d   (copy_request),
    .q   (copy_request_sync)
  );

  ncs_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  ncs_sync u_status_request_sync (
    .clk (cfg_clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // Launch a full copy after a write or when the core asks for one
  assign copy_launch = copy_pending && copy_ack_sync == copy_request;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      copy_pending <= 1'b0;
      copy_request <= 1'b0;
    end else begin
      copy_pending <= (copy_pending && !copy_launch) || cfg_written || (status_taken && copy_asked);
      if (copy_launch) begin
        copy_request <= !copy_request;
      end
    end
  end

  // Hold the copy until the core acknowledges it. Held data needs no reset, since the far side takes
  // it only after a toggle.
  always_ff @(posedge cfg_clk) begin
    if (copy_launch) begin
      copy_data <= {cfg_ctrl[0], cfg_crs_thr};
    end
  end

  // Take the copy in the core
  assign copy_take = copy_request_sync != copy_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      copy_ack <= 1'b0;
      core_loaded <= 1'b0;
      core_enable <= 1'b1;
      core_crs_thr <= THR_RESET;
    end else if (copy_take) begin
      copy_ack <= copy_request_sync;
      core_loaded <= 1'b1;
      core_enable <= copy_data[24];
      core_crs_thr <= copy_data[23:0];
    end
  end

  // Send status continuously, with a copy request until the core is loaded
  assign status_launch = status_ack_sync == status_request;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (status_launch) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      status_data <= {!core_loaded, core_refs_valid, core_busy, core_cmd_count, core_res_count, core_sweep_cycles};
    end
  end

  // Take the status on the ring side
  assign status_take = status_request_sync != status_ack;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      status_ack <= 1'b0;
      status_taken <= 1'b0;
      copy_asked <= 1'b0;
      cfg_status <= 8'h00;
      cfg_cmd_count <= 8'h00;
      cfg_res_count <= 8'h00;
      cfg_sweep_cycles <= 24'h000000;
    end else begin
      status_taken <= status_take;
      if (status_take) begin
        status_ack <= status_request_sync;
        copy_asked <= status_data[42];
        cfg_status <= {6'b000000, status_data[41:40]};
        cfg_cmd_count <= status_data[39:32];
        cfg_res_count <= status_data[31:24];
        cfg_sweep_cycles <= status_data[23:0];
      end
    end
  end

endmodule
