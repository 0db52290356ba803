// Feed reset control
module ncs_feed_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic fe_clk,
  input  logic fe_rst_n,

  // Core clock side
  output logic core_rst_n,
  output logic capture_rst_n,
  output logic fifo_read_rst_n,
  output logic fifo_read_enable,
  output logic front_end_restart,

  // Front-end clock side
  output logic front_end_rst_n,
  output logic front_end_quiet_n
);

  logic core_pin_rst_n;
  logic fe_rst_core_n;
  logic core_rst_fe_n;
  logic fe_rst_fe_n;
  logic front_end_rst_q_n;
  logic front_end_held;
  logic front_end_held_core;
  logic read_hold;

  // Register the core reset at the pin
  always_ff @(posedge clk) begin
    core_pin_rst_n <= rst_n;
  end

  // Synchronise each reset into the other clock
  ncs_reset_sync u_fe_rst_core (
    .clk         (clk),
    .rst_n_async (fe_rst_n),
    .rst_n       (fe_rst_core_n)
  );

  ncs_reset_sync u_core_rst_fe (
    .clk         (fe_clk),
    .rst_n_async (core_pin_rst_n),
    .rst_n       (core_rst_fe_n)
  );

  ncs_reset_sync u_fe_rst_fe (
    .clk         (fe_clk),
    .rst_n_async (fe_rst_n),
    .rst_n       (fe_rst_fe_n)
  );

  // Hold the front-end side while either reset is seen there
  // The acknowledge is taken one cycle after the hold so that tready and the
  // write pointer are already cleared when the core side sees it.
  always_ff @(posedge fe_clk) begin
    front_end_rst_q_n <= core_rst_fe_n & fe_rst_fe_n;
    front_end_held <= ~front_end_rst_q_n;
  end

  ncs_sync u_ack_sync (
    .clk (clk),
    .d   (front_end_held),
    .q   (front_end_held_core)
  );

  // Freeze the FIFO read side at once, reset it after the acknowledge
  // Reads stop within three clk cycles of fe_rst_n, well before the
  // front-end side clears its write pointer at least two fe_clk periods
  // later, so a pointer in mid-jump is never read.
  assign read_hold = ~core_pin_rst_n | ~fe_rst_core_n;

  assign core_rst_n = core_pin_rst_n;
  assign capture_rst_n = core_pin_rst_n | ~front_end_held_core;
  assign fifo_read_rst_n = ~(read_hold & front_end_held_core);
  assign fifo_read_enable = ~read_hold;
  assign front_end_restart = ~fe_rst_core_n;
  assign front_end_rst_n = front_end_rst_q_n;

  // Close the sample port one edge ahead of the front-end reset
  // The synchronisers' outputs lead front_end_rst_n by one fe_clk edge, so
  // s_axis_tready is already low at the first edge at which the pin
  // registers and the FIFO write side are in reset.
  assign front_end_quiet_n = core_rst_fe_n & fe_rst_fe_n;

endmodule
