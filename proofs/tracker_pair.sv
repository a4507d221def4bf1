// ---------------------------------------------------------------------------
// tracker_pair.sv  flit assembly and tracker against a mutant of either
// ---------------------------------------------------------------------------

// The two units close the loop of discarding, drop_now and realign between
// them, so mutants that only this loop keeps harmless are proved here. Every
// other input is left free: the word register (or, with WORD_REGISTER, the
// word read at each pop), the CRC results, the overrun flags, the flush and
// the timeout. Both copies' outputs are compared, so equal outputs here mean
// equal inputs for the rest of the block.
module tracker_pair
  import dlrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_enable,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         flush,
  input  logic [15:0]  replay_timeout,
  input  logic         run_ok,
  input  logic         pair_ok,
  input  logic         stage_overrun,
  input  logic         data_overrun
);

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  // Flit assembly outputs, then tracker outputs, in port order
  localparam int ASM_BITS     = 1 + 1 + 3 + 12 + 3 + 2 + 1 + 1 + 3 + 512;
  localparam int TRACKER_BITS = 1 + 1 + 1 + 3 + 1 + 1 + 1 + 1 + 1 + 1 + 1 + 1 + 1
                              + 1 + 3
                              + 1 + 3 + 1 + 12 + 1 + 1
                              + 1 + 1 + 1 + 1 + 1 + 3 + 12;
  localparam int WITHDRAW     = ASM_BITS + 12;

  logic [ASM_BITS+TRACKER_BITS-1:0] original_outputs;
  logic [ASM_BITS+TRACKER_BITS-1:0] mutant_outputs;

`define TRACKER_PAIR(ASM, TRACKER, SIDE, OUT) \
  ASM SIDE``_asm ( \
    .clk             (clk), \
    .rst_sync_n      (rst_sync_n), \
    .test_enable     (test_enable), \
    .word_valid      (word_valid_in), \
    .word_data       (word_data_in), \
    .discarding      (OUT[ASM_BITS + 0]), \
    .drop_now        (OUT[ASM_BITS + 1]), \
    .realign         (OUT[ASM_BITS + 2]), \
    .realign_count   (OUT[ASM_BITS + 5 : ASM_BITS + 3]), \
    .data_flit       (OUT[0]), \
    .s1_valid        (OUT[1]), \
    .s1_kind         (OUT[4:2]), \
    .s1_seq          (OUT[16:5]), \
    .s1_runlen       (OUT[19:17]), \
    .s1_type         (OUT[21:20]), \
    .w0_has_commands (OUT[22]), \
    .w0_bad_opcode   (OUT[23]), \
    .w0_write_slots  (OUT[26:24]), \
    .flit_data       (OUT[538:27]) \
  ); \
  TRACKER SIDE``_tracker ( \
    .clk                  (clk), \
    .rst_sync_n           (rst_sync_n), \
    .test_enable          (test_enable), \
    .flush                (flush), \
    .replay_timeout       (replay_timeout), \
    .s1_valid             (OUT[1]), \
    .s1_kind              (word_kind_t'(OUT[4:2])), \
    .s1_seq               (OUT[16:5]), \
    .s1_runlen            (OUT[19:17]), \
    .s1_type              (OUT[21:20]), \
    .w0_has_commands      (OUT[22]), \
    .w0_bad_opcode        (OUT[23]), \
    .w0_write_slots       (OUT[26:24]), \
    .run_ok               (run_ok), \
    .pair_ok              (pair_ok), \
    .stage_overrun        (stage_overrun), \
    .data_overrun         (data_overrun), \
    .discarding           (OUT[ASM_BITS + 0]), \
    .drop_now             (OUT[ASM_BITS + 1]), \
    .realign              (OUT[ASM_BITS + 2]), \
    .realign_count        (OUT[ASM_BITS + 5 : ASM_BITS + 3]), \
    .data_keep            (OUT[ASM_BITS + 6]), \
    .acc_clear            (OUT[ASM_BITS + 7]), \
    .acc_restore          (OUT[ASM_BITS + 8]), \
    .acc_start            (OUT[ASM_BITS + 9]), \
    .pair_cut             (OUT[ASM_BITS + 10]), \
    .data_rollback        (OUT[ASM_BITS + 11]), \
    .data_withdraw        (OUT[ASM_BITS + 12]), \
    .data_commit          (OUT[ASM_BITS + 13]), \
    .stage_commit         (OUT[ASM_BITS + 14]), \
    .cmd_credit_return    (OUT[ASM_BITS + 15]), \
    .wr_credit_return     (OUT[ASM_BITS + 18 : ASM_BITS + 16]), \
    .ack_valid            (OUT[ASM_BITS + 19]), \
    .ack_count            (OUT[ASM_BITS + 22 : ASM_BITS + 20]), \
    .replay_req           (OUT[ASM_BITS + 23]), \
    .replay_seq           (OUT[ASM_BITS + 35 : ASM_BITS + 24]), \
    .link_restart         (OUT[ASM_BITS + 36]), \
    .proto_err            (OUT[ASM_BITS + 37]), \
    .event_crc_error      (OUT[ASM_BITS + 38]), \
    .event_seq_gap        (OUT[ASM_BITS + 39]), \
    .event_replay_request (OUT[ASM_BITS + 40]), \
    .event_protocol_error (OUT[ASM_BITS + 41]), \
    .event_overrun        (OUT[ASM_BITS + 42]), \
    .event_good_flits     (OUT[ASM_BITS + 45 : ASM_BITS + 43]), \
    .expected_seq         (OUT[ASM_BITS + 57 : ASM_BITS + 46]) \
  );

  // ---------------------------------------------------------------------------
  // Word register
  // ---------------------------------------------------------------------------
  logic         word_valid_in;
  logic [255:0] word_data_in;

`ifdef WORD_REGISTER
  // The PHY FIFO's word register, with word_valid as its pop and word_data
  // as the entry read: the word changes only at a pop, and is valid in the
  // next cycle except during a core reset and the two cycles after it
  logic [1:0] reset_trail;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_trail   <= 2'b11;
      word_valid_in <= 1'b0;
    end else begin
      reset_trail   <= {reset_trail[0], 1'b0};
      word_valid_in <= word_valid && !reset_trail[1];
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      word_data_in <= word_data;
  end
`else
  assign word_valid_in = word_valid;
  assign word_data_in  = word_data;
`endif

  `TRACKER_PAIR(dlrx_flit_asm, dlrx_replay, original, original_outputs)
  `TRACKER_PAIR(dlrx_flit_asm_mutant, dlrx_replay_mutant, mutant, mutant_outputs)

  // ---------------------------------------------------------------------------
  // Write-data buffer's view of data_withdraw
  // ---------------------------------------------------------------------------
  // The buffer acts on data_withdraw only with write_prior_q, its write
  // strobe of two cycles before, which needs data_flit then. These flops
  // follow data_flit as the buffer's follow its write strobe, so they are 1
  // whenever write_prior_q is.
  logic flit_one_ago;
  logic flit_two_ago;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flit_one_ago <= 1'b0;
      flit_two_ago <= 1'b0;
    end else begin
      flit_one_ago <= original_outputs[0];
      flit_two_ago <= flit_one_ago;
    end
  end

`ifdef LOW_APART
  // The staging buffer's write strobe follows an opening word in stage 1
  logic open_one_ago;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      open_one_ago <= 1'b0;
    else
      open_one_ago <= original_asm.s1_kind == KIND_CTRL0;
  end

  // The original's word 0 copy holds the word register and its summary
  logic [1:0] op0;
  logic [1:0] op1;
  logic [2:0] slots0;
  logic [2:0] slots1;
  logic       register_copy;

  assign op0    = word_data_in[CMD0_LSB +: 2];
  assign op1    = word_data_in[CMD1_LSB +: 2];
  assign slots0 = (op0 == OP_WRITE) ? (word_data_in[CMD0_LSB + 2] ? 3'd2 : 3'd1) : 3'd0;
  assign slots1 = (op1 == OP_WRITE) ? (word_data_in[CMD1_LSB + 2] ? 3'd2 : 3'd1) : 3'd0;

  assign register_copy = (original_asm.low_q == word_data_in)
                      && (original_asm.w0_has_commands == ((op0 != OP_EMPTY) | (op1 != OP_EMPTY)))
                      && (original_asm.w0_bad_opcode == ((op0 == OP_UNKNOWN) | (op1 == OP_UNKNOWN)))
                      && (original_asm.w0_write_slots == slots0 + slots1);
`endif

  // ---------------------------------------------------------------------------
  // State of the two copies
  // ---------------------------------------------------------------------------
  `define BOTH(path) (original_``path == mutant_``path)

  logic same_asm;
  logic same_asm_kind;
  logic same_tracker;

  assign same_asm_kind = `BOTH(asm.phase_q) && `BOTH(asm.remaining_q) && `BOTH(asm.s1_kind_q);

  logic same_low;

  assign same_low = `BOTH(asm.w0_has_commands)
                 && `BOTH(asm.w0_bad_opcode)
                 && `BOTH(asm.w0_write_slots)
                 && `BOTH(asm.low_q);

  assign same_asm = `BOTH(asm.s1_valid_q)
                 && `BOTH(asm.s1_seq)
                 && `BOTH(asm.s1_runlen)
                 && `BOTH(asm.s1_type)
                 && `BOTH(asm.high_q)
                 && `BOTH(asm.u_high_gate.u_icg.enable_latched)
`ifndef LOW_APART
                 && same_low
                 && `BOTH(asm.u_low_gate.u_icg.enable_latched)
`endif
                 ;

  assign same_tracker = `BOTH(tracker.s2_position)
                     && `BOTH(tracker.s2_candidate)
                     && `BOTH(tracker.s2_data)
                     && `BOTH(tracker.s2_seq_expected)
                     && `BOTH(tracker.s2_seq_good)
                     && `BOTH(tracker.s2_replay_type)
                     && `BOTH(tracker.s2_runlen_ok)
                     && `BOTH(tracker.s2_runlen)
`ifndef LOW_APART
                     && `BOTH(tracker.s2_malformed)
                     && `BOTH(tracker.s2_has_commands)
`endif
                     && `BOTH(tracker.s2_stage_overrun)
                     && `BOTH(tracker.s2_data_overrun)
                     && `BOTH(tracker.s2_fresh)
                     && `BOTH(tracker.discarding_q)
                     && `BOTH(tracker.restart_q)
                     && `BOTH(tracker.expected_q)
                     && `BOTH(tracker.good_next_q)
                     && `BOTH(tracker.run_data_q)
                     && `BOTH(tracker.run_overrun_q)
                     && `BOTH(tracker.keep_q)
                     && `BOTH(tracker.drop_credit_q)
                     && `BOTH(tracker.flush_q)
                     && `BOTH(tracker.timer_q)
                     && `BOTH(tracker.timer_one_q)
                     && `BOTH(tracker.guard_q)
                     && `BOTH(tracker.pair_fresh_q)
                     && `BOTH(tracker.ack_valid)
                     && `BOTH(tracker.ack_count)
                     && `BOTH(tracker.replay_req)
                     && `BOTH(tracker.replay_seq)
                     && `BOTH(tracker.proto_err)
                     && `BOTH(tracker.cmd_credit_return)
                     && `BOTH(tracker.wr_credit_return)
                     && `BOTH(tracker.event_crc_error)
                     && `BOTH(tracker.event_seq_gap)
                     && `BOTH(tracker.event_replay_request)
                     && `BOTH(tracker.event_protocol_error)
                     && `BOTH(tracker.event_overrun)
                     && `BOTH(tracker.event_good_flits)
                     && `BOTH(tracker.u_timer_gate.u_icg.enable_latched);

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  logic first;
  logic clocked = 1'b0;

  first_step u_first (
    .first (first)
  );

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  logic invariants;

  assign invariants = (original_asm.s1_kind_q != KIND_DISCARD || original_tracker.discarding_q)
                   && (!original_tracker.s2_candidate || original_tracker.discarding_q)
                   && (original_asm.s1_kind_q != KIND_CTRL1 || !flit_one_ago)
                   && (!original_tracker.s2_position || !flit_two_ago);

  always_comb begin
    // One arbitrary start for both copies, with the clock low so that every
    // gate's latch has seen its enable. The core reset is asserted at the
    // first edge, and the word register is empty until then, as in a start
    // of zeros, so that no flop without a reset loads a word at that edge.
    if (first) begin
      equal_start: assume (same_asm && same_asm_kind && same_tracker && same_low
                           && `BOTH(asm.u_low_gate.u_icg.enable_latched)
                           && `BOTH(tracker.s2_malformed) && `BOTH(tracker.s2_has_commands));
      clock_low_first: assume (!clk);
    end

    if (!clocked) begin
      power_up_reset: assume (!rst_sync_n);
      power_up_empty: assume (!word_valid);
    end

`ifdef WORD_REGISTER
    // Functional operation: with scan_en at 1 every gated register loads
    // in every cycle, the word register included
    functional: assume (!test_enable);
`endif
  end

  // ---------------------------------------------------------------------------
  // Outputs and lemmas
  // ---------------------------------------------------------------------------
  logic [ASM_BITS+TRACKER_BITS-1:0] compared;

  always_comb begin
    compared = {ASM_BITS+TRACKER_BITS{1'b1}};
`ifdef WITHDRAW_TAKEN
    compared[WITHDRAW] = flit_two_ago;
`endif
`ifdef LOW_APART
    // The staging buffer reads has_commands at an opening or closing word,
    // and its macros take bits 127:0 in the cycle after an opening word.
    // The write-data buffer's macros take the flit in the cycle after a
    // data flit. The tracker's outputs are compared throughout.
    compared[26:22]   = {5{original_asm.s1_kind inside {KIND_CTRL0, KIND_CTRL1}}};
    compared[154:27]  = {128{open_one_ago || flit_one_ago}};
    compared[282:155] = {128{flit_one_ago}};
`endif
  end

  // Outputs are compared from the first edge on, which is a reset edge, as
  // the start state need not be one that the block reaches
  always_comb begin
    if (clocked)
      same_outputs: assert (((original_outputs ^ mutant_outputs) & compared) == '0);
`ifndef PORTS_ONLY
    if (!clocked)
      lemma_before_edge: assert (same_asm && same_asm_kind && same_tracker);

    if (clocked) begin
    lemma_state: assert (same_asm && same_tracker);
`ifdef KIND_APART
    // A run length of 5 is taken as such for one word, until the decision
    // of its flit two cycles later
    lemma_kind: assert (same_asm_kind
                        || (original_asm.s1_valid_q && original_asm.s1_kind_q == KIND_CTRL1
                            && original_asm.s1_runlen == 3'd5 && !original_asm.phase_q
                            && `BOTH(asm.phase_q) && `BOTH(asm.s1_kind_q))
                        || (original_tracker.s2_position && original_tracker.s2_runlen == 3'd5
                            && `BOTH(asm.phase_q)
                            && (`BOTH(asm.s1_kind_q)
                                || (original_asm.s1_kind_q inside {KIND_DATA0, KIND_CTRL0}
                                    && mutant_asm.s1_kind_q inside {KIND_DATA0, KIND_CTRL0}))));
    lemma_runlen_ok: assert (original_tracker.s2_runlen != 3'd5 || !original_tracker.s2_runlen_ok);
`else
    lemma_kind: assert (same_asm_kind);
`endif
    // Words of kind DISCARD meet discarding_q at 1, and a control position
    // has no data write two cycles before it
    lemma_invariants: assert (invariants);
`ifdef LOW_APART
    // The mutant's word 0 copy parts only between flits, with no word in
    // stage 1, and the next word is a word 0 in both. Within a flit, and
    // behind a word 0 in stage 1, the original's copy is the word register.
    lemma_low: assert (same_low || (!original_asm.s1_valid_q && !original_asm.phase_q));
    lemma_decided: assert (!original_tracker.s2_position
                           || (`BOTH(tracker.s2_malformed) && `BOTH(tracker.s2_has_commands)));
    lemma_within_flit: assert (!original_asm.phase_q || word_valid_in || register_copy);
    lemma_behind_word0: assert (!original_asm.s1_valid_q || word_valid_in || register_copy
                                || original_asm.s1_kind_q inside {KIND_DATA1, KIND_CTRL1});
    lemma_behind_word1: assert (!(original_asm.s1_valid_q && original_asm.s1_kind_q inside {KIND_DATA1, KIND_CTRL1})
                                || !(original_tracker.s2_position || original_tracker.s2_data
                                     || original_tracker.s2_candidate));
    lemma_stage1: assert (original_asm.s1_valid_q == (original_asm.s1_kind_q != KIND_NONE));
    lemma_phase: assert (!original_asm.s1_valid_q
                         || original_asm.phase_q == (original_asm.s1_kind_q inside {KIND_DATA0, KIND_CTRL0}));
    lemma_trail: assert (!reset_trail[0] || reset_trail[1]);
    lemma_trail_empty: assert (!reset_trail[1] || (!word_valid_in && !original_asm.phase_q
                                                   && !original_asm.s1_valid_q));
`endif
    end
`endif
  end

endmodule
