// Sample bank reader
module ncs_bank_reader
  import ncs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Sweep requests
  input  logic                request_valid,
  input  logic                request_set,
  input  logic [LAG_W-1:0]    request_lag_lo,
  input  logic [LAG_W-1:0]    request_lag_hi,
  input  logic [7:0]          request_base,
  input  logic [4:0]          request_passes,
  input  logic                request_both,
  output logic                ready,
  output logic                busy,

  // Banks (bank 4s + 2o + a)
  output logic [7:0]          bank_read,
  output logic [1:0][7:0]     bank_read_addr,
  input  logic [7:0][63:0]    bank_read_data,

  // Sample bus ahead of the output registers
  output logic [127:0]        smp_data,
  output logic                smp_valid,
  output logic                smp_first,
  output logic                smp_last,
  output logic [7:0]          pass_base
);

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    RUN
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       set;
    logic       occurrence;
    logic [1:0] offset;
    logic [7:0] base;
    logic [1:0] load_held;
  } beat_t;

  state_t           state_q;
  logic             set_q;
  logic             both_q;
  logic [LAG_W-1:0] lag_q;
  logic [LAG_W-1:0] next_lag_q;
  logic [LAG_W-1:0] lag_hi_q;
  logic [7:0]       base_q;
  logic [7:0]       pass_base_q;
  logic [4:0]       last_pass_q;
  logic [4:0]       pass_q;
  logic [4:0]       beat_q;
  logic             occurrence_q;

  logic             running;
  logic             last_beat;
  logic             last_pass;
  logic             last_lag;
  logic [1:0]       offset;
  logic             unaligned;
  logic [6:0]       word;
  logic [7:0]       main_addr;
  logic             opening_beat;
  logic             prefetch_lead;
  logic             prefetch_other;
  logic             prefetch_next;
  logic             prefetch;
  logic             prefetch_occurrence;
  logic [LAG_W-1:0] prefetch_lag;
  logic [7:0]       prefetch_addr;
  logic [7:0]       read_q;
  logic [1:0][7:0]  read_addr_q;

  beat_t            issue;
  beat_t            sram_stage_q;
  beat_t            data_stage_q;

  logic [127:0]          smp_data_q;
  logic                  smp_valid_q;
  logic                  smp_first_q;
  logic                  smp_last_q;
  logic [7:0]            pass_base_lead;
  logic [7:0]            pass_base_hold_q;

  assign running = state_q == RUN;
  assign last_beat = beat_q == 5'(PASS_BEATS - 1);
  assign last_pass = pass_q == last_pass_q;
  assign last_lag = lag_q >= lag_hi_q;

  // Step through beats, passes, occurrences and lags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pass_q <= '0;
      beat_q <= '0;
      occurrence_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_valid) begin
            state_q <= LEAD;
            pass_q <= '0;
            beat_q <= '0;
            occurrence_q <= 1'b0;
          end
        end

        LEAD: begin
          state_q <= RUN;
        end

        default: begin
          beat_q <= beat_q + 1'b1;
          if (last_beat) begin
            if (!last_pass) begin
              pass_q <= pass_q + 1'b1;
            end else begin
              pass_q <= '0;
              if (!occurrence_q && both_q) begin
                occurrence_q <= 1'b1;
              end else begin
                occurrence_q <= 1'b0;
                if (last_lag) begin
                  state_q <= IDLE;
                end else if (!both_q) begin
                  state_q <= LEAD;
                end
              end
            end
          end
        end
      endcase
    end
  end

  // Take the request fields while idle
  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      set_q <= request_set;
      both_q <= request_both;
      lag_q <= request_lag_lo;
      next_lag_q <= request_lag_lo + 1'b1;
      lag_hi_q <= request_lag_hi;
      base_q <= request_base;
      pass_base_q <= request_base;
      last_pass_q <= request_passes - 1'b1;
    end else if (running && last_beat) begin
      if (!last_pass) begin
        pass_base_q <= pass_base_q + 8'd8;
      end else begin
        pass_base_q <= base_q;
        if ((occurrence_q || !both_q) && !last_lag) begin
          lag_q <= next_lag_q;
          next_lag_q <= next_lag_q + 1'b1;
        end
      end
    end
  end

  // Address the beat's word
  // An unaligned pass starts one word on, because its first word was read
  // ahead and is held.
  assign offset = lag_q[2:1];
  assign unaligned = offset != 2'd0;
  assign word = lag_q[9:3] + 7'(beat_q) + 7'(unaligned);
  assign main_addr = {lag_q[0], word};

  // Read the first word of the coming occurrence ahead
  // Its banks are idle during the lead-in and while the other occurrence
  // is read, so the extra word costs no cycle.
  assign opening_beat = running && pass_q == '0 && beat_q == '0;

  assign prefetch_lead = state_q == LEAD;
  assign prefetch_other = opening_beat & ~occurrence_q & both_q;
  assign prefetch_next = opening_beat & occurrence_q & ~last_lag;
  assign prefetch = ((prefetch_lead | prefetch_other) & unaligned) | (prefetch_next & (next_lag_q[2:1] != 2'd0));
  assign prefetch_occurrence = prefetch_other;
  assign prefetch_lag = prefetch_next ? next_lag_q : lag_q;

  assign prefetch_addr = {prefetch_lag[0], prefetch_lag[9:3]};

  // Enable the banks of the set for the beat and the word ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        read_q[bank] <= (bank / 4 == int'(set_q))
                        && ((running && bank % 4 / 2 == int'(occurrence_q))
                            || (prefetch && bank % 4 / 2 == int'(prefetch_occurrence)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int occurrence = 0; occurrence < 2; occurrence++) begin
      if (running && occurrence == int'(occurrence_q)) begin
        read_addr_q[occurrence] <= main_addr;
      end else begin
        read_addr_q[occurrence] <= prefetch_addr;
      end
    end
  end

  // Carry the beat along the bank read
  always_comb begin
    issue.valid = running;
    issue.first = beat_q == '0;
    issue.last = last_beat;
    issue.set = set_q;
    issue.occurrence = occurrence_q;
    issue.offset = offset;
    issue.base = pass_base_q;
    issue.load_held[0] = prefetch & ~prefetch_occurrence;
    issue.load_held[1] = prefetch & prefetch_occurrence;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_stage_q <= '0;
      data_stage_q <= '0;
    end else begin
      sram_stage_q <= issue;
      data_stage_q <= sram_stage_q;
    end
  end

  // Realign the words of both antennas
  // A beat takes the top of the older word and the bottom of the newer one,
  // and the older word is the held one on the first beat of a pass. Each
  // antenna decodes its own copy of the selects to halve their fanout.
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic [3:0]  select_bank_q;
    logic        select_held_q;
    logic        select_first_q;
    logic [3:0]  select_offset_q;
    logic [1:0]  load_held_q;
    logic        load_set_q;
    logic [63:0] main_word;
    logic [63:0] current_word;
    logic [63:0] aligned_word;
    logic [63:0] previous_q;
    logic [63:0] held_q [2];

    // Decode the selects one-hot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_held_q <= '0;
      end else begin
        load_held_q <= sram_stage_q.load_held;
      end
    end

    always_ff @(posedge clk) begin
      select_bank_q <= 4'b0001 << {sram_stage_q.set, sram_stage_q.occurrence};
      select_held_q <= sram_stage_q.occurrence;
      select_first_q <= sram_stage_q.first;
      select_offset_q <= 4'b0001 << sram_stage_q.offset;
      load_set_q <= sram_stage_q.set;
    end

    // Pick the bank word and shift it into place
    always_comb begin
      main_word = '0;
      for (int bank = 0; bank < 4; bank++) begin
        main_word = main_word | ({64{select_bank_q[bank]}} & bank_read_data[2*bank + antenna]);
      end
    end

    assign current_word = select_first_q ? held_q[select_held_q] : previous_q;

    assign aligned_word = ({64{select_offset_q[0]}} & main_word)
                        | ({64{select_offset_q[1]}} & {main_word[15:0], current_word[63:16]})
                        | ({64{select_offset_q[2]}} & {main_word[31:0], current_word[63:32]})
                        | ({64{select_offset_q[3]}} & {main_word[47:0], current_word[63:48]});

    always_ff @(posedge clk) begin
      previous_q <= main_word;
      smp_data_q[64*antenna +: 64] <= aligned_word;
    end

    // Hold the first word of each occurrence
    for (genvar occurrence = 0; occurrence < 2; occurrence++) begin : g_held
      always_ff @(posedge clk) begin
        if (load_held_q[occurrence]) begin
          held_q[occurrence] <= bank_read_data[{load_set_q, 1'(occurrence), 1'(antenna)}];
        end
      end
    end
  end

  // Flag the beats alongside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_first_q <= 1'b0;
      smp_last_q <= 1'b0;
    end else begin
      smp_valid_q <= data_stage_q.valid;
      smp_first_q <= data_stage_q.valid & data_stage_q.first;
      smp_last_q <= data_stage_q.valid & data_stage_q.last;
    end
  end

  // Lead the sample bus by one cycle with the pass base address
  assign pass_base_lead = data_stage_q.valid ? data_stage_q.base : pass_base_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_base_hold_q <= '0;
    end else begin
      pass_base_hold_q <= pass_base_lead;
    end
  end

  assign ready = state_q == IDLE;
  assign busy = !ready || sram_stage_q.valid || data_stage_q.valid || smp_valid_q;
  assign bank_read = read_q;
  assign bank_read_addr = read_addr_q;
  assign smp_data = smp_data_q;
  assign smp_valid = smp_valid_q;
  assign smp_first = smp_first_q;
  assign smp_last = smp_last_q;
  assign pass_base = pass_base_lead;

endmodule
