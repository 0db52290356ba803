// Busy share probe

module ncs_activity_count #(
  parameter string KIND = "unit"
) (
  input logic clk,
  input logic busy
);

  longint cycles = 0;
  longint busy_cycles = 0;

  // Count rising edges, and those with the unit busy
  always @(posedge clk) begin
    cycles++;
    if (busy === 1'b1) begin
      busy_cycles++;
    end
  end

  final begin
    $display("ACTIVITY %s %m %0d %0d", KIND, busy_cycles, cycles);
  end

endmodule

// Count ce in every SRAM wrapper
bind ncs_sram_256x64 ncs_activity_count #(.KIND("macro")) u_activity_ce (
  .clk  (clk),
  .busy (ce)
);

// Count passes in flight and scores on the slice port
bind ncs_slice ncs_activity_count #(.KIND("unit")) u_activity_lanes (
  .clk  (clk),
  .busy (smp_valid_q | (|last_stage) | u_score.head_active | u_score.square_active
         | u_score.sum_active | score_valid)
);

// Count generator requests, busy states and done
bind ncs_refgen ncs_activity_count #(.KIND("unit")) u_activity_refgen (
  .clk  (clk),
  .busy (gen_valid | (state != IDLE) | gen_done)
);

// Count reader requests, busy states and beats on their way out
bind ncs_bank_reader ncs_activity_count #(.KIND("unit")) u_activity_reader (
  .clk  (clk),
  .busy (request_valid | (state_q != IDLE) | sram_stage_q.valid | data_stage_q.valid
         | smp_valid_q | (|sram_stage_q.load_held) | (|g_antenna[0].load_held_q))
);

// Count sweeps and CRS confirmations in the sequencer
bind ncs_sequencer ncs_activity_count #(.KIND("unit")) u_activity_sweep (
  .clk  (clk),
  .busy (state inside {SWEEP_WAIT, CRS_SELECT, CRS_PREPARE, CRS_REQUEST, CRS_GEN_WAIT,
                       CRS_PASS_REQUEST, CRS_PASS_WAIT})
);

// Count scores collected, paired or sorted
bind ncs_top ncs_activity_count #(.KIND("unit")) u_activity_pairing (
  .clk  (clk),
  .busy (u_score_collect.active | u_score_collect.emit_active | u_pairing.read_valid
         | u_pairing.word_valid | u_pairing.sum_valid | u_pairing.cand_valid
         | u_sorter.cmp_valid | u_sorter.done)
);
