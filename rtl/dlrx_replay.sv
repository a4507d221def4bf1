// ---------------------------------------------------------------------------
// dlrx_replay.sv  sequence, replay and acknowledgement tracker
// ---------------------------------------------------------------------------

module dlrx_replay
  import dlrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_enable,
  input  logic        flush,
  input  logic [15:0] replay_timeout,

  // stage 1 word from flit assembly
  input  logic        s1_valid,
  input  word_kind_t  s1_kind,
  input  logic [11:0] s1_seq,
  input  logic [2:0]  s1_runlen,
  input  logic [1:0]  s1_type,
  input  logic        w0_has_commands,
  input  logic        w0_bad_opcode,
  input  logic [2:0]  w0_write_slots,

  // checks of the stage 2 word
  input  logic        run_ok,
  input  logic        pair_ok,
  input  logic        stage_overrun,
  input  logic        data_overrun,

  // decision of this cycle
  output logic        discarding,
  output logic        drop_now,
  output logic        realign,
  output logic [2:0]  realign_count,
  output logic        data_keep,
  output logic        acc_clear,
  output logic        acc_restore,
  output logic        acc_start,
  output logic        pair_cut,
  output logic        data_rollback,
  output logic        data_withdraw,
  output logic        data_commit,
  output logic        stage_commit,

  // credits of dropped flits
  output logic        cmd_credit_return,
  output logic [2:0]  wr_credit_return,

  // framer
  output logic        ack_valid,
  output logic [2:0]  ack_count,
  output logic        replay_req,
  output logic [11:0] replay_seq,
  output logic        link_restart,
  output logic        proto_err,

  // counters and status
  output logic        event_crc_error,
  output logic        event_seq_gap,
  output logic        event_replay_request,
  output logic        event_protocol_error,
  output logic        event_overrun,
  output logic [2:0]  event_good_flits,
  output logic [11:0] expected_seq
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic        discarding_q;
  logic        restart_q;
  logic [11:0] expected_q;
  logic [11:0] good_next_q;
  logic [2:0]  run_data_q;
  logic        run_overrun_q;
  logic        keep_q;
  logic        drop_credit_q;
  logic        flush_q;
  logic [15:0] timer_q;
  logic        timer_one_q;
  logic        guard_q;
  logic        pair_fresh_q;

  // ---------------------------------------------------------------------------
  // Stage 2 word summary
  // ---------------------------------------------------------------------------
  logic        s2_position;
  logic        s2_candidate;
  logic        s2_data;
  logic        s2_seq_expected;
  logic        s2_seq_good;
  logic        s2_replay_type;
  logic        s2_runlen_ok;
  logic [2:0]  s2_runlen;
  logic        s2_malformed;
  logic        s2_has_commands;
  logic        s2_stage_overrun;
  logic        s2_data_overrun;
  logic        s2_fresh;

  logic        runlen_ok;

  assign runlen_ok = s1_runlen <= 3'(MAX_RUNLEN);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_position      <= 1'b0;
      s2_candidate     <= 1'b0;
      s2_data          <= 1'b0;
      s2_seq_expected  <= 1'b0;
      s2_seq_good      <= 1'b0;
      s2_replay_type   <= 1'b0;
      s2_runlen_ok     <= 1'b0;
      s2_runlen        <= '0;
      s2_malformed     <= 1'b0;
      s2_has_commands  <= 1'b0;
      s2_stage_overrun <= 1'b0;
      s2_data_overrun  <= 1'b0;
      s2_fresh         <= 1'b0;
    end else begin
      s2_position      <= s1_valid & (s1_kind == KIND_CTRL1);
      s2_candidate     <= s1_valid & (s1_kind == KIND_DISCARD);
      s2_data          <= s1_valid & (s1_kind == KIND_DATA1);
      s2_seq_expected  <= s1_seq == expected_q;
      s2_seq_good      <= s1_seq == good_next_q;
      s2_replay_type   <= s1_type == TYPE_REPLAY;
      s2_runlen_ok     <= runlen_ok;
      s2_runlen        <= s1_runlen;
      s2_malformed     <= ((s1_type != TYPE_CONTROL) & (s1_type != TYPE_REPLAY)) | w0_bad_opcode |
                          !runlen_ok | (s1_runlen != w0_write_slots);
      s2_has_commands  <= w0_has_commands;
      s2_stage_overrun <= stage_overrun;
      s2_data_overrun  <= data_overrun;
      s2_fresh         <= !guard_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  logic candidate;
  logic position;
  logic boundary;
  logic replay_flit;
  logic replay_match;
  logic accept;
  logic stray;
  logic control;
  logic crc_fail;
  logic gap;
  logic overrun_fail;
  logic fail;
  logic passed;
  logic malformed;
  logic good;
  logic data_flit;
  logic flush_rise;
  logic awaiting;
  logic timer_expired;
  logic request;

  assign candidate    = s2_candidate & discarding_q;
  assign position     = s2_position;
  assign boundary     = s2_position | s2_data;
  assign replay_flit  = s2_replay_type & pair_ok;
  assign replay_match = s2_seq_good & s2_runlen_ok;

  // A replay flit is taken wherever a counted flit ends, data flits included.
  // After a core reset both of its words must have arrived after the guard.
  assign accept  = !flush & (candidate | boundary) & replay_flit & replay_match & pair_fresh_q;
  assign stray   = !flush & boundary & replay_flit & !replay_match;
  assign control = !flush & position & !replay_flit;

  assign crc_fail     = control & !run_ok;
  assign gap          = control & run_ok & !s2_seq_expected;
  assign overrun_fail = control & run_ok & s2_seq_expected & (run_overrun_q | s2_stage_overrun);
  assign fail         = crc_fail | gap | overrun_fail;
  assign passed       = control & !fail;
  assign malformed    = passed & s2_malformed;
  assign good         = passed & !s2_malformed;

  assign data_flit  = s2_data & !flush & !replay_flit;
  assign flush_rise = flush & !flush_q;

  assign awaiting      = discarding_q & !restart_q;
  assign timer_expired = awaiting & timer_one_q;
  assign request       = !restart_q & (fail | flush_rise | timer_expired);

  // ---------------------------------------------------------------------------
  // Commands to the pipeline
  // ---------------------------------------------------------------------------
  always_comb begin
    drop_now      = fail | flush;
    realign       = accept | stray | passed;
    acc_clear     = (discarding_q & !accept) | drop_now;
    acc_restore   = stray;
    acc_start     = accept;
    pair_cut      = drop_now;
    data_rollback = drop_now | accept;
    data_withdraw = stray & s2_data;
    data_commit   = passed;
    stage_commit  = good & s2_has_commands;

    if (accept)
      realign_count = s2_runlen;
    else if (stray)
      realign_count = '0;
    else if (s2_runlen_ok)
      realign_count = s2_runlen;
    else
      realign_count = 3'(MAX_RUNLEN);

    if (passed)
      data_keep = !s2_malformed;
    else
      data_keep = keep_q;
  end

  assign discarding = discarding_q;

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      discarding_q  <= 1'b1;
      restart_q     <= 1'b1;
      expected_q    <= '0;
      good_next_q   <= '0;
      run_data_q    <= '0;
      run_overrun_q <= 1'b0;
      keep_q        <= 1'b0;
      drop_credit_q <= 1'b0;
      flush_q       <= 1'b0;
    end else begin
      flush_q <= flush;

      if (drop_now)
        discarding_q <= 1'b1;
      else if (accept)
        discarding_q <= 1'b0;

      if (accept)
        restart_q <= 1'b0;

      if (drop_now | accept)
        expected_q <= good_next_q;
      else if (passed | data_flit)
        expected_q <= expected_q + 12'd1;

      if (passed)
        good_next_q <= expected_q + 12'd1;

      if (drop_now | accept | passed)
        run_data_q <= '0;
      else if (data_flit)
        run_data_q <= run_data_q + 3'd1;

      if (drop_now | accept | passed)
        run_overrun_q <= 1'b0;
      else if (data_flit & s2_data_overrun)
        run_overrun_q <= 1'b1;

      if (passed) begin
        keep_q        <= !s2_malformed;
        drop_credit_q <= s2_malformed;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay request timer and restart guard
  // ---------------------------------------------------------------------------
  // The expiry flag is kept one cycle ahead, out of the request path.
  // The timer also runs the guard after a core reset, when no request can be
  // strobed. It loads replay_timeout while the reset is held, which is the
  // register's reset value by the last reset edge.
  //
  // The timer and replay_seq share a gate. replay_req opens it for the edge
  // that returns replay_seq to 0, because a replay flit accepted in the cycle
  // of a timed-out request ends the wait at that edge.
  logic timer_clk;

  dlrx_clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (!rst_sync_n || request || replay_req || discarding_q),
    .test_enable (test_enable),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_sync_n) begin
      timer_q     <= replay_timeout;
      timer_one_q <= 1'b0;
    end else if (request) begin
      timer_q     <= replay_timeout;
      timer_one_q <= replay_timeout == 16'd1;
    end else if (discarding_q & (timer_q != '0)) begin
      timer_q     <= timer_q - 16'd1;
      timer_one_q <= timer_q == 16'd2;
    end
  end

  always_ff @(posedge timer_clk) begin
    if (!rst_sync_n)
      replay_seq <= '0;
    else
      replay_seq <= request ? good_next_q : 12'd0;
  end

  // guard_q falls one cycle after the timer runs out, so a word is fresh when
  // it entered the word register REPLAY_TIMEOUT cycles or more after the
  // release. Both words of the restart replay flit must be fresh.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      guard_q      <= 1'b1;
      pair_fresh_q <= 1'b0;
    end else begin
      if (timer_q == '0)
        guard_q <= 1'b0;

      if (s2_candidate)
        pair_fresh_q <= s2_fresh;
    end
  end

  // ---------------------------------------------------------------------------
  // Strobes
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ack_valid            <= 1'b0;
      ack_count            <= '0;
      replay_req           <= 1'b0;
      proto_err            <= 1'b0;
      cmd_credit_return    <= 1'b0;
      wr_credit_return     <= '0;
      event_crc_error      <= 1'b0;
      event_seq_gap        <= 1'b0;
      event_replay_request <= 1'b0;
      event_protocol_error <= 1'b0;
      event_overrun        <= 1'b0;
      event_good_flits     <= '0;
    end else begin
      ack_valid            <= passed;
      ack_count            <= passed ? run_data_q + 3'd1 : 3'd0;
      replay_req           <= request;
      proto_err            <= malformed;
      cmd_credit_return    <= malformed & s2_has_commands;
      wr_credit_return     <= (passed & drop_credit_q) ? run_data_q : 3'd0;
      event_crc_error      <= crc_fail;
      event_seq_gap        <= gap | (flush_rise & !discarding_q);
      event_replay_request <= request;
      event_protocol_error <= malformed;
      event_overrun        <= (data_flit & s2_data_overrun) | (control & s2_stage_overrun);
      event_good_flits     <= passed ? run_data_q + 3'd1 : 3'd0;
    end
  end

  assign link_restart = restart_q;
  assign expected_seq = expected_q;

endmodule
