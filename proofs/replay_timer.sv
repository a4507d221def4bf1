// ---------------------------------------------------------------------------
// replay_timer.sv  replay tracker against its timer mutant
// ---------------------------------------------------------------------------

// Every input of the tracker is left free, which covers whatever the rest of
// the block can drive, so equal outputs here mean equal ports of the block.
module replay_timer
  import dlrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_enable,
  input  logic        flush,
  input  logic [15:0] replay_timeout,
  input  logic        s1_valid,
  input  word_kind_t  s1_kind,
  input  logic [11:0] s1_seq,
  input  logic [2:0]  s1_runlen,
  input  logic [1:0]  s1_type,
  input  logic        w0_has_commands,
  input  logic        w0_bad_opcode,
  input  logic [2:0]  w0_write_slots,
  input  logic        run_ok,
  input  logic        pair_ok,
  input  logic        stage_overrun,
  input  logic        data_overrun
);

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  // Outputs in port order, concatenated
  localparam int OUTPUT_BITS = 1 + 1 + 1 + 3 + 1 + 1 + 1 + 1 + 1 + 1 + 1 + 1 + 1
                             + 1 + 3
                             + 1 + 3 + 1 + 12 + 1 + 1
                             + 1 + 1 + 1 + 1 + 1 + 3 + 12;

  logic [OUTPUT_BITS-1:0] original_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  dlrx_replay original (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .test_enable          (test_enable),
    .flush                (flush),
    .replay_timeout       (replay_timeout),
    .s1_valid             (s1_valid),
    .s1_kind              (s1_kind),
    .s1_seq               (s1_seq),
    .s1_runlen            (s1_runlen),
    .s1_type              (s1_type),
    .w0_has_commands      (w0_has_commands),
    .w0_bad_opcode        (w0_bad_opcode),
    .w0_write_slots       (w0_write_slots),
    .run_ok               (run_ok),
    .pair_ok              (pair_ok),
    .stage_overrun        (stage_overrun),
    .data_overrun         (data_overrun),
    .discarding           (original_outputs[0]),
    .drop_now             (original_outputs[1]),
    .realign              (original_outputs[2]),
    .realign_count        (original_outputs[5:3]),
    .data_keep            (original_outputs[6]),
    .acc_clear            (original_outputs[7]),
    .acc_restore          (original_outputs[8]),
    .acc_start            (original_outputs[9]),
    .pair_cut             (original_outputs[10]),
    .data_rollback        (original_outputs[11]),
    .data_withdraw        (original_outputs[12]),
    .data_commit          (original_outputs[13]),
    .stage_commit         (original_outputs[14]),
    .cmd_credit_return    (original_outputs[15]),
    .wr_credit_return     (original_outputs[18:16]),
    .ack_valid            (original_outputs[19]),
    .ack_count            (original_outputs[22:20]),
    .replay_req           (original_outputs[23]),
    .replay_seq           (original_outputs[35:24]),
    .link_restart         (original_outputs[36]),
    .proto_err            (original_outputs[37]),
    .event_crc_error      (original_outputs[38]),
    .event_seq_gap        (original_outputs[39]),
    .event_replay_request (original_outputs[40]),
    .event_protocol_error (original_outputs[41]),
    .event_overrun        (original_outputs[42]),
    .event_good_flits     (original_outputs[45:43]),
    .expected_seq         (original_outputs[57:46])
  );

  dlrx_replay_mutant mutant (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .test_enable          (test_enable),
    .flush                (flush),
    .replay_timeout       (replay_timeout),
    .s1_valid             (s1_valid),
    .s1_kind              (s1_kind),
    .s1_seq               (s1_seq),
    .s1_runlen            (s1_runlen),
    .s1_type              (s1_type),
    .w0_has_commands      (w0_has_commands),
    .w0_bad_opcode        (w0_bad_opcode),
    .w0_write_slots       (w0_write_slots),
    .run_ok               (run_ok),
    .pair_ok              (pair_ok),
    .stage_overrun        (stage_overrun),
    .data_overrun         (data_overrun),
    .discarding           (mutant_outputs[0]),
    .drop_now             (mutant_outputs[1]),
    .realign              (mutant_outputs[2]),
    .realign_count        (mutant_outputs[5:3]),
    .data_keep            (mutant_outputs[6]),
    .acc_clear            (mutant_outputs[7]),
    .acc_restore          (mutant_outputs[8]),
    .acc_start            (mutant_outputs[9]),
    .pair_cut             (mutant_outputs[10]),
    .data_rollback        (mutant_outputs[11]),
    .data_withdraw        (mutant_outputs[12]),
    .data_commit          (mutant_outputs[13]),
    .stage_commit         (mutant_outputs[14]),
    .cmd_credit_return    (mutant_outputs[15]),
    .wr_credit_return     (mutant_outputs[18:16]),
    .ack_valid            (mutant_outputs[19]),
    .ack_count            (mutant_outputs[22:20]),
    .replay_req           (mutant_outputs[23]),
    .replay_seq           (mutant_outputs[35:24]),
    .link_restart         (mutant_outputs[36]),
    .proto_err            (mutant_outputs[37]),
    .event_crc_error      (mutant_outputs[38]),
    .event_seq_gap        (mutant_outputs[39]),
    .event_replay_request (mutant_outputs[40]),
    .event_protocol_error (mutant_outputs[41]),
    .event_overrun        (mutant_outputs[42]),
    .event_good_flits     (mutant_outputs[45:43]),
    .expected_seq         (mutant_outputs[57:46])
  );

  // ---------------------------------------------------------------------------
  // State of the two copies
  // ---------------------------------------------------------------------------
  // Everything but the timer
  logic same_state;

  assign same_state = (original.s2_position          == mutant.s2_position)
                   && (original.s2_candidate         == mutant.s2_candidate)
                   && (original.s2_data              == mutant.s2_data)
                   && (original.s2_seq_expected      == mutant.s2_seq_expected)
                   && (original.s2_seq_good          == mutant.s2_seq_good)
                   && (original.s2_replay_type       == mutant.s2_replay_type)
                   && (original.s2_runlen_ok         == mutant.s2_runlen_ok)
                   && (original.s2_runlen            == mutant.s2_runlen)
                   && (original.s2_malformed         == mutant.s2_malformed)
                   && (original.s2_has_commands      == mutant.s2_has_commands)
                   && (original.s2_stage_overrun     == mutant.s2_stage_overrun)
                   && (original.s2_data_overrun      == mutant.s2_data_overrun)
                   && (original.s2_fresh             == mutant.s2_fresh)
                   && (original.discarding_q         == mutant.discarding_q)
                   && (original.restart_q            == mutant.restart_q)
                   && (original.expected_q           == mutant.expected_q)
                   && (original.good_next_q          == mutant.good_next_q)
                   && (original.run_data_q           == mutant.run_data_q)
                   && (original.run_overrun_q        == mutant.run_overrun_q)
                   && (original.keep_q               == mutant.keep_q)
                   && (original.drop_credit_q        == mutant.drop_credit_q)
                   && (original.flush_q              == mutant.flush_q)
                   && (original.guard_q              == mutant.guard_q)
                   && (original.pair_fresh_q         == mutant.pair_fresh_q)
                   && (original.ack_valid            == mutant.ack_valid)
                   && (original.ack_count            == mutant.ack_count)
                   && (original.replay_req           == mutant.replay_req)
                   && (original.replay_seq           == mutant.replay_seq)
                   && (original.proto_err            == mutant.proto_err)
                   && (original.cmd_credit_return    == mutant.cmd_credit_return)
                   && (original.wr_credit_return     == mutant.wr_credit_return)
                   && (original.event_crc_error      == mutant.event_crc_error)
                   && (original.event_seq_gap        == mutant.event_seq_gap)
                   && (original.event_replay_request == mutant.event_replay_request)
                   && (original.event_protocol_error == mutant.event_protocol_error)
                   && (original.event_overrun        == mutant.event_overrun)
                   && (original.event_good_flits     == mutant.event_good_flits);

  // The timers part only at the first 0 after a core reset, which also ends
  // the guard, and only while no replay is awaited. Every wait starts with a
  // request, which loads both.
  logic awaiting;
  logic same_timer;

  assign awaiting   = original.discarding_q && !original.restart_q;
  assign same_timer = (original.timer_q == mutant.timer_q) && (original.timer_one_q == mutant.timer_one_q);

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

  always_comb begin
    // Both copies start from one arbitrary state with the clock low, so the
    // timer gate's latch has seen its enable before the first edge, and the
    // core reset is asserted at that edge
    if (first) begin
      equal_start: assume (same_state && same_timer);
      clock_low_first: assume (!clk);
    end

    if (!clocked)
      power_up_reset: assume (!rst_sync_n);

`ifndef TIMEOUT_ZERO
    // REPLAY_TIMEOUT acts as 1 when written 0, and resets to 512
    timeout_not_zero: assume (replay_timeout != 16'd0);
`endif
  end

  // ---------------------------------------------------------------------------
  // Ports and lemmas
  // ---------------------------------------------------------------------------
  // The case equality keeps the twin's simulation comparing while inputs that
  // its trace leaves open are unknown
  always_comb begin
    same_outputs: assert (original_outputs === mutant_outputs);
`ifdef TIMEOUT_ZERO
    // A wait with the timer at 0 and no more flits. The original never asks
    // again, and the mutant's timer has wrapped to 65535.
    if (clocked)
      timer_wrapped: cover (awaiting && original.timer_q == 16'd0 && mutant.timer_q == 16'hFFFF
                            && rst_sync_n && !flush && !s1_valid);
`endif
`ifndef PORTS_ONLY
    if (!clocked)
      lemma_before_edge: assert (same_state && same_timer);

    if (clocked) begin
      lemma_same_state: assert (same_state);
      lemma_timer: assert (same_timer || (!awaiting && !original.guard_q));
      lemma_wait_running: assert (!awaiting || original.timer_q != 16'd0);
      lemma_wait_one: assert (!awaiting || original.timer_one_q == (original.timer_q == 16'd1));
      lemma_flush_discards: assert (!original.flush_q || original.discarding_q);
      lemma_restart_discards: assert (!original.restart_q || original.discarding_q);
      lemma_guard_restart: assert (!original.guard_q || (original.restart_q && !original.pair_fresh_q
                                                         && !original.s2_fresh));
    end
`endif
  end

endmodule
