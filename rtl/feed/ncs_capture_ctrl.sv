// Capture windows and bank writes
module ncs_capture_ctrl
  import ncs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  front_end_restart,

  // Capture requests
  input  logic                  request_valid,
  input  logic                  request_set,
  input  logic [POS_W-1:0]      request_start_a,
  input  logic [POS_W-1:0]      request_start_b,
  output logic [1:0]            set_busy,
  output logic                  done,
  output logic                  done_set,

  // Sample entries from the FIFO
  input  logic                  entry_valid,
  input  logic [32+POS_W:0]     entry,

  // Bank writes (bank 4s + 2o + a, window 2s + o)
  output logic [7:0]            bank_write,
  output logic [3:0][7:0]       bank_write_addr,
  output logic [1:0][63:0]      bank_write_data
);

  localparam int WINDOW_LAST = WINDOW - 1;

  logic [31:0]           entry_tdata;
  logic [POS_W-1:0]      entry_position;
  logic                  entry_position_valid;

  logic [1:0]            busy_q;
  logic [3:0]            waiting_q;
  logic [3:0]            active_q;
  logic [3:0]            complete_q;
  logic [3:0][POS_W-1:0] start_q;
  logic [3:0][9:0]       count_q;
  logic                  done_q;
  logic                  done_set_q;

  logic [3:0]            opens;
  logic [3:0]            takes;
  logic [3:0][9:0]       sample_index;
  logic [3:0]            closes_word;
  logic [3:0][7:0]       word_addr;
  logic [1:0]            set_complete;
  logic [1:0]            set_arm;

  logic [6:1][31:0]      history_q;
  logic [7:0]            write_q;
  logic [3:0][7:0]       write_addr_q;
  logic [1:0][63:0]      write_data_q;

  assign entry_tdata = entry[32+POS_W:POS_W+1];
  assign entry_position = entry[POS_W:1];
  assign entry_position_valid = entry[0];

  // Find the windows that take this entry
  // A window opens only on a numbered beat at its start position, so one
  // that falls while the counter is invalid waits for the next pass.
  // Window samples 6 and 7 of every eight close the even and the odd word.
  for (genvar window = 0; window < 4; window++) begin : g_window
    assign opens[window] = entry_valid & waiting_q[window] & entry_position_valid & (entry_position == start_q[window]);
    assign takes[window] = opens[window] | (entry_valid & active_q[window]);
    assign sample_index[window] = opens[window] ? '0 : count_q[window];
    assign closes_word[window] = takes[window] & (sample_index[window][2:1] == 2'b11);
    assign word_addr[window] = {sample_index[window][0], sample_index[window][9:3]};
  end

  // Find the sets with both windows in the banks
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_complete[set] = busy_q[set] & complete_q[2*set] & complete_q[2*set+1];
    end
  end

  // Decode the set that a request arms
  // Each write below then has a constant part-select. Yosys writes a part-select with a variable
  // base on the left back as a partly out-of-range read, and Verilator returns the wrong bits for it.
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_arm[set] = request_valid & (request_set == 1'(set)) & ~busy_q[set];
    end
  end

  // Track each window and set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      waiting_q <= '0;
      active_q <= '0;
      complete_q <= '0;
      done_q <= 1'b0;
      done_set_q <= 1'b0;
    end else begin
      done_q <= 1'b0;

      for (int window = 0; window < 4; window++) begin
        if (takes[window]) begin
          waiting_q[window] <= 1'b0;
          active_q[window] <= sample_index[window] != 10'(WINDOW_LAST);
          complete_q[window] <= sample_index[window] == 10'(WINDOW_LAST);
        end
      end

      // Restart unfinished sets after a front-end reset
      if (front_end_restart) begin
        for (int set = 0; set < 2; set++) begin
          if (busy_q[set] && !set_complete[set]) begin
            waiting_q[2*set +: 2] <= 2'b11;
            active_q[2*set +: 2] <= 2'b00;
            complete_q[2*set +: 2] <= 2'b00;
          end
        end
      end

      // Report one finished set per cycle
      if (set_complete[0]) begin
        busy_q[0] <= 1'b0;
        complete_q[1:0] <= 2'b00;
        done_q <= 1'b1;
        done_set_q <= 1'b0;
      end else if (set_complete[1]) begin
        busy_q[1] <= 1'b0;
        complete_q[3:2] <= 2'b00;
        done_q <= 1'b1;
        done_set_q <= 1'b1;
      end

      // Arm an idle set
      for (int set = 0; set < 2; set++) begin
        if (set_arm[set]) begin
          busy_q[set] <= 1'b1;
          waiting_q[2*set +: 2] <= 2'b11;
          active_q[2*set +: 2] <= 2'b00;
          complete_q[2*set +: 2] <= 2'b00;
        end
      end
    end
  end

  // Count window samples and take the start positions
  always_ff @(posedge clk) begin
    for (int window = 0; window < 4; window++) begin
      if (takes[window]) begin
        count_q[window] <= sample_index[window] + 1'b1;
      end
    end
    for (int set = 0; set < 2; set++) begin
      if (set_arm[set]) begin
        start_q[2*set] <= request_start_a;
        start_q[2*set+1] <= request_start_b;
      end
    end
  end

  // Keep the last six entries
  always_ff @(posedge clk) begin
    if (entry_valid) begin
      history_q[1] <= entry_tdata;
      for (int age = 2; age <= 6; age++) begin
        history_q[age] <= history_q[age-1];
      end
    end
  end

  // Write a word per branch once it holds four samples
  // Both words are formed from this entry and those 2, 4 and 6 entries back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      for (int window = 0; window < 4; window++) begin
        write_q[2*window] <= closes_word[window];
        write_q[2*window+1] <= closes_word[window];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= word_addr;
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    always_ff @(posedge clk) begin
      write_data_q[antenna] <= {entry_tdata[16*antenna +: 16],
                                history_q[2][16*antenna +: 16],
                                history_q[4][16*antenna +: 16],
                                history_q[6][16*antenna +: 16]};
    end
  end

  assign set_busy = busy_q;
  assign done = done_q;
  assign done_set = done_set_q;
  assign bank_write = write_q;
  assign bank_write_addr = write_addr_q;
  assign bank_write_data = write_data_q;

endmodule
