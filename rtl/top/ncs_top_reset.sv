// Top-level reset synchronisers and distribution
module ncs_top_reset
  import ncs_pkg::*;
(
  input  logic              clk,
  input  logic              cfg_clk,
  input  logic              rst_n,
  input  logic              cfg_rst_n,

  // Core clock
  output logic              core_sync_n,
  output logic              cfg_in_core_sync_n,
  output logic              top_rst_n,
  output logic              feed_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              core_link_rst_n,

  // Ring clock
  output logic              node_rst_n,
  output logic              cfg_link_rst_n
);

  logic cfg_sync_n;
  logic core_in_cfg_sync_n;

  // Synchronise each reset into both clocks
  ncs_reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (core_sync_n)
  );

  ncs_reset_sync u_cfg_in_core_sync (
    .clk         (clk),
    .rst_n_async (cfg_rst_n),
    .rst_n       (cfg_in_core_sync_n)
  );

  ncs_reset_sync u_cfg_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_n       (cfg_sync_n)
  );

  ncs_reset_sync u_core_in_cfg_sync (
    .clk         (cfg_clk),
    .rst_n_async (rst_n),
    .rst_n       (core_in_cfg_sync_n)
  );

  // Distribute the core reset, one register per partition
  always_ff @(posedge clk) begin
    top_rst_n <= core_sync_n;
    feed_rst_n <= core_sync_n;
    slice_rst_n <= {SLICES{core_sync_n}};
  end

  // Hold the core side of the ring crossing while either reset is active
  always_ff @(posedge clk) begin
    core_link_rst_n <= core_sync_n & cfg_in_core_sync_n;
  end

  // Ring node and the ring side of the crossing
  always_ff @(posedge cfg_clk) begin
    node_rst_n <= cfg_sync_n;
    cfg_link_rst_n <= cfg_sync_n & core_in_cfg_sync_n;
  end

endmodule
