// Clock gate lockstep testbench
module lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ncs_pkg::*;

  localparam int MAX_BEATS = 131072;
  localparam int MAX_COMMANDS = 256;
  localparam realtime RESET_NS = 40.0;
  localparam realtime FE_HIGH_NS = 2.034;
  localparam realtime FE_LOW_NS = 2.035;
  localparam realtime CFG_HALF_NS = 5.0;
  localparam logic [7:0] HEADER_READ = {2'b10, RING_ID};
  localparam logic [7:0] HEADER_WRITE = {2'b11, RING_ID};
  localparam longint unsigned CASE_LIMIT = 1000000;

  // Inputs, driven into both designs
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   fe_clk = 1'b0;
  logic                   fe_rst_n = 1'b0;
  logic                   cfg_clk = 1'b0;
  logic                   cfg_rst_n = 1'b0;
  logic [31:0]            s_axis_tdata = '0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tuser = 1'b0;
  logic                   cmd_valid = 1'b0;
  logic [47:0]            cmd_data = '0;
  logic                   res_ready = 1'b0;
  logic [7:0]             ring_in = 8'h00;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // Outputs of the gated design and of the copy with every gate open
  logic                   gated_tready;
  logic                   gated_cmd_ready;
  logic                   gated_res_valid;
  logic [63:0]            gated_res_data;
  logic [7:0]             gated_ring_out;
  logic [SCAN_CHAINS-1:0] gated_scan_out;
  logic                   open_tready;
  logic                   open_cmd_ready;
  logic                   open_res_valid;
  logic [63:0]            open_res_data;
  logic [7:0]             open_ring_out;
  logic [SCAN_CHAINS-1:0] open_scan_out;

  ncs_top gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (gated_tready),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (gated_cmd_ready),
    .res_valid     (gated_res_valid),
    .res_data      (gated_res_data),
    .res_ready     (res_ready),
    .ring_in       (ring_in),
    .ring_out      (gated_ring_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (gated_scan_out)
  );

  open_ncs_top open (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (open_tready),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (open_cmd_ready),
    .res_valid     (open_res_valid),
    .res_data      (open_res_data),
    .res_ready     (res_ready),
    .ring_in       (ring_in),
    .ring_out      (open_ring_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (open_scan_out)
  );

  // Run options
  string case_dir = "tests/cases/gates/full_scale";
  string record_file = "";
  int unsigned seed = 1;
  int repeats = 1;
  int gap_percent = 5;
  int ready_percent = 70;

  // Case
  logic [32:0] samples [MAX_BEATS];
  logic [79:0] commands [MAX_COMMANDS];
  logic [31:0] counts [3];
  int case_beats = 0;
  int case_commands = 0;
  int case_results = 0;

  // Traffic
  bit stream_on = 1'b0;
  bit stream_restart = 1'b0;
  int stream_index = 0;
  bit beat_booked = 1'b0;
  int beats_accepted = 0;
  int beats_total = 0;
  logic [47:0] command_queue [$];
  int command_after [$];
  bit command_booked = 1'b0;
  bit result_booked = 1'b0;
  int commands_total = 0;
  int results_total = 0;
  int results_seen = 0;
  bit ring_on = 1'b0;
  int resets = 0;
  longint unsigned cycles = 0;
  longint unsigned compared = 0;

  // Compare every output in every cycle of each clock

  function automatic void report(input string port, input logic [127:0] gated_value, input logic [127:0] open_value);
    if (gated_value !== open_value)
      $display("lockstep:   %-13s gated 0x%0h, open 0x%0h", port, gated_value, open_value);
  endfunction

  function automatic void compare(input string clock);
    compared++;
    if ({gated_tready, gated_cmd_ready, gated_res_valid, gated_res_data, gated_ring_out, gated_scan_out}
        === {open_tready, open_cmd_ready, open_res_valid, open_res_data, open_ring_out, open_scan_out})
      return;
    $display("lockstep: first difference at clk cycle %0d (%0.3f ns, seen at a falling edge of %s)", cycles,
             $realtime, clock);
    report("s_axis_tready", 128'(gated_tready), 128'(open_tready));
    report("cmd_ready", 128'(gated_cmd_ready), 128'(open_cmd_ready));
    report("res_valid", 128'(gated_res_valid), 128'(open_res_valid));
    report("res_data", 128'(gated_res_data), 128'(open_res_data));
    report("ring_out", 128'(gated_ring_out), 128'(open_ring_out));
    report("scan_out", 128'(gated_scan_out), 128'(open_scan_out));
    finish(1'b0);
  endfunction

  function automatic void finish(input bit pass);
    $display("lockstep: %0d clk cycles, %0d comparisons, %0d beats, %0d commands, %0d result beats, %0d resets",
             cycles, compared, beats_total, commands_total, results_total, resets);
    if (lockstep_gates::count == 0) begin
      $display("lockstep: ERROR the design has no clock gate");
      pass = 1'b0;
    end else begin
      $display("lockstep: %0d clock gates", lockstep_gates::count);
    end
    if (lockstep_gates::record_handle != 0)
      $fclose(lockstep_gates::record_handle);
    if (pass)
      $display("LOCKSTEP PASS");
    else
      $display("LOCKSTEP FAIL");
    $finish;
  endfunction

  // Clocks

  initial begin
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycles++;

  task automatic run_fe_clk(input realtime phase);
    #(phase);
    forever begin
      fe_clk = 1'b1;
      #(FE_HIGH_NS);
      fe_clk = 1'b0;
      #(FE_LOW_NS);
    end
  endtask

  task automatic run_cfg_clk(input realtime phase);
    #(phase);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_NS);
      cfg_clk = 1'b0;
      #(CFG_HALF_NS);
    end
  endtask

  // Sample stream
  // Inputs change at the falling edge, and a transfer is booked there for the
  // next rising edge, since every ready depends on the design's state alone.
  always @(negedge fe_clk) begin
    compare("fe_clk");
    if (beat_booked) begin
      stream_index++;
      beats_accepted++;
      beats_total++;
    end
    if (stream_restart) begin
      stream_restart = 1'b0;
      stream_index = 0;
      beats_accepted = 0;
    end
    if (stream_on && stream_index < case_beats && $urandom_range(99) >= gap_percent) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = samples[stream_index][32];
      s_axis_tdata = samples[stream_index][31:0];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'($urandom);
      s_axis_tdata = $urandom;
    end
    beat_booked = s_axis_tvalid && gated_tready;
  end

  // Command and result ports
  always @(negedge clk) begin
    compare("clk");
    if (command_booked) begin
      void'(command_queue.pop_front());
      void'(command_after.pop_front());
      commands_total++;
    end
    if (result_booked)
      results_total++;
    if (command_queue.size() > 0 && command_after[0] <= beats_accepted) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = {16'($urandom), $urandom};
    end
    res_ready = $urandom_range(99) < ready_percent;
    command_booked = cmd_valid && gated_cmd_ready;
    result_booked = gated_res_valid && res_ready;
  end

  // Ring output
  always @(negedge cfg_clk)
    compare("cfg_clk");

  // Ring frames: reads of any register and writes of threshold bytes
  task automatic ring_traffic();
    logic [7:0] address;
    logic [31:0] frame;
    forever begin
      repeat ($urandom_range(60, 8)) @(negedge cfg_clk);
      if (!ring_on)
        continue;
      address = 8'($urandom_range(10));
      if ($urandom_range(4) == 0)
        frame = {8'h00, 8'($urandom), 8'($urandom_range(4, 2)), HEADER_WRITE};
      else
        frame = {8'h00, 8'h00, address, HEADER_READ};
      for (int i = 0; i < 4; i++) begin
        ring_in = frame[8*i +: 8];
        @(negedge cfg_clk);
      end
      ring_in = 8'h00;
    end
  endtask

  // Resets

  task automatic pulse(input bit core, input bit front_end, input bit ring);
    string names;
    names = "";
    if (core)
      names = {names, " rst_n"};
    if (front_end)
      names = {names, " fe_rst_n"};
    if (ring)
      names = {names, " cfg_rst_n"};
    resets++;
    $display("lockstep: %0.1f ns, reset%s with %0d of %0d gates open", $realtime, names, lockstep_gates::open_gates,
             lockstep_gates::count);
    if (core)
      rst_n = 1'b0;
    if (front_end)
      fe_rst_n = 1'b0;
    if (ring)
      cfg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Case playback

  task automatic load_case();
    $readmemh({case_dir, "/count.hex"}, counts);
    case_beats = int'(counts[0]);
    case_commands = int'(counts[1]);
    case_results = int'(counts[2]);
    if (case_beats == 0 || case_beats > MAX_BEATS || case_commands > MAX_COMMANDS) begin
      $display("lockstep: ERROR case %s is missing or too large", case_dir);
      finish(1'b0);
    end
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/commands.hex"}, commands);
    $display("lockstep: case %s, %0d beats, %0d commands, %0d result beats", case_dir, case_beats, case_commands,
             case_results);
  endtask

  task automatic start_case();
    @(negedge clk);
    command_queue.delete();
    command_after.delete();
    command_booked = 1'b0;
    for (int i = 0; i < case_commands; i++) begin
      command_queue.push_back(commands[i][47:0]);
      command_after.push_back(int'(commands[i][79:48]));
    end
    results_seen = results_total;
    beats_accepted = 0;
    stream_restart = 1'b1;
    stream_on = 1'b1;
  endtask

  // Wait for the case's results, then let the design settle
  task automatic finish_case(input string label);
    longint unsigned start;
    start = cycles;
    while (results_total - results_seen < case_results && cycles - start < CASE_LIMIT)
      @(posedge clk);
    stream_on = 1'b0;
    repeat (2000) @(posedge clk);
    $display("lockstep: %0.1f ns, %s: %0d of %0d result beats", $realtime, label, results_total - results_seen,
             case_results);
    if (results_total - results_seen < case_results) begin
      $display("lockstep: ERROR %s stalled in both designs", label);
      finish(1'b0);
    end
  endtask

  // Probe the command port with an out-of-range command (first lag after last)
  task automatic probe();
    @(negedge clk);
    command_queue.push_back({10'd599, 10'd600, 2'b00, 16'd0, 2'd0, 3'd0, 5'd31});
    command_after.push_back(0);
    repeat (400) @(posedge clk);
  endtask

  // Progress
  initial begin
    forever begin
      #(50000.0);
      $display("lockstep: %0.1f ns, %0d cycles, %0d beats, %0d commands, %0d result beats", $realtime, cycles,
               beats_total, commands_total, results_total);
    end
  end

  initial begin
    longint unsigned played;
    realtime reset_at;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("repeats=%d", repeats));
    void'($value$plusargs("gate_record=%s", record_file));
    void'($urandom(seed));
    if (record_file != "")
      lockstep_gates::record_handle = $fopen(record_file, "w");
    load_case();
    fork
      run_fe_clk(real'($urandom_range(4000)) / 1000.0);
      run_cfg_clk(real'($urandom_range(9000)) / 1000.0);
      ring_traffic();
    join_none

    // Power-on reset, then the case
    #1;
    pulse(1'b1, 1'b1, 1'b1);
    repeat (100) @(posedge clk);
    ring_on = 1'b1;
    played = cycles;
    start_case();
    finish_case("case");
    played = cycles - played;

    // Each reset alone and all together with every gate closed
    pulse(1'b1, 1'b0, 1'b0);
    probe();
    pulse(1'b0, 1'b1, 1'b0);
    probe();
    pulse(1'b0, 1'b0, 1'b1);
    probe();
    pulse(1'b1, 1'b1, 1'b1);
    probe();

    // Reset in the second half of the case while a gate is open, then play it again from the start
    for (int i = 0; i < repeats; i++) begin
      start_case();
      reset_at = real'($urandom_range(int'(played), int'(played / 2)));
      #(reset_at);
      wait (lockstep_gates::open_gates > 0);
      pulse(1'b1, 1'b0, 1'b0);
      repeat (100) @(posedge clk);
      start_case();
      finish_case("case after a reset");
    end
    finish(1'b1);
  end

endmodule
