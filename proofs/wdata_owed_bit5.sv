// ---------------------------------------------------------------------------
// wdata_owed_bit5.sv  write-data buffer against bit 5 of owed_q lost
// ---------------------------------------------------------------------------

// The buffers take their decisions from the block's flit assembly and
// tracker, whose own inputs are left free, the CRC results included. Credits
// owed never reach 32 from a reset, so bit 5 of the next owed_q is never
// set. The tracker reads only overrun_event from the buffer, and every other
// unit sees only the buffer's outputs, so equal outputs and macro pins here
// mean equal ports of the block.
module wdata_owed_bit5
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
  input  logic         command_taken,
  input  logic         command_size,
  input  logic         wd_ready,
  input  logic         free_data_flit,
  input  logic         free_data_keep,
  input  logic         free_rollback,
  input  logic         free_withdraw,
  input  logic         free_commit,
  input  logic [2:0]   free_credit_return
);

  // ---------------------------------------------------------------------------
  // Flit assembly and tracker
  // ---------------------------------------------------------------------------
  logic         discarding;
  logic         drop_now;
  logic         realign;
  logic [2:0]   realign_count;
  logic         data_flit;
  logic         s1_valid;
  word_kind_t   s1_kind;
  logic [11:0]  s1_seq;
  logic [2:0]   s1_runlen;
  logic [1:0]   s1_type;
  logic         w0_has_commands;
  logic         w0_bad_opcode;
  logic [2:0]   w0_write_slots;
  logic [511:0] flit_data;
  logic         data_keep;
  logic         data_rollback;
  logic         data_withdraw;
  logic         data_commit;
  logic [2:0]   wr_credit_return;
  logic         original_overrun;

  dlrx_flit_asm u_flit (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .test_enable     (test_enable),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .discarding      (discarding),
    .drop_now        (drop_now),
    .realign         (realign),
    .realign_count   (realign_count),
    .data_flit       (data_flit),
    .s1_valid        (s1_valid),
    .s1_kind         (s1_kind),
    .s1_seq          (s1_seq),
    .s1_runlen       (s1_runlen),
    .s1_type         (s1_type),
    .w0_has_commands (w0_has_commands),
    .w0_bad_opcode   (w0_bad_opcode),
    .w0_write_slots  (w0_write_slots),
    .flit_data       (flit_data)
  );

  dlrx_replay u_replay (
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
    .data_overrun         (original_overrun),
    .discarding           (discarding),
    .drop_now             (drop_now),
    .realign              (realign),
    .realign_count        (realign_count),
    .data_keep            (data_keep),
    .acc_clear            (),
    .acc_restore          (),
    .acc_start            (),
    .pair_cut             (),
    .data_rollback        (data_rollback),
    .data_withdraw        (data_withdraw),
    .data_commit          (data_commit),
    .stage_commit         (),
    .cmd_credit_return    (),
    .wr_credit_return     (wr_credit_return),
    .ack_valid            (),
    .ack_count            (),
    .replay_req           (),
    .replay_seq           (),
    .link_restart         (),
    .proto_err            (),
    .event_crc_error      (),
    .event_seq_gap        (),
    .event_replay_request (),
    .event_protocol_error (),
    .event_overrun        (),
    .event_good_flits     (),
    .expected_seq         ()
  );

  // The twin takes the buffer's decisions from free inputs instead, so
  // credits can return faster than one a cycle
  logic       buffer_data_flit;
  logic       buffer_keep;
  logic       buffer_rollback;
  logic       buffer_withdraw;
  logic       buffer_commit;
  logic [2:0] buffer_credit_return;

`ifdef FREE_DECISIONS
  assign buffer_data_flit     = free_data_flit;
  assign buffer_keep          = free_data_keep;
  assign buffer_rollback      = free_rollback;
  assign buffer_withdraw      = free_withdraw & !free_rollback & !free_data_flit;
  assign buffer_commit        = free_commit;
  assign buffer_credit_return = free_credit_return;
`else
  assign buffer_data_flit     = data_flit;
  assign buffer_keep          = data_keep;
  assign buffer_rollback      = data_rollback;
  assign buffer_withdraw      = data_withdraw;
  assign buffer_commit        = data_commit;
  assign buffer_credit_return = wr_credit_return;
`endif

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  localparam int OUTPUT_BITS = 1 + 256 + 1 + 1 + 1;

  logic [OUTPUT_BITS-1:0] original_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  dlrx_wdata_buf_original original (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_enable   (test_enable),
    .data_flit     (buffer_data_flit),
    .flit_data     (flit_data),
    .data_keep     (buffer_keep),
    .rollback      (buffer_rollback),
    .withdraw      (buffer_withdraw),
    .commit        (buffer_commit),
    .credit_return (buffer_credit_return),
    .command_taken (command_taken),
    .command_size  (command_size),
    .wd_valid      (original_outputs[0]),
    .wd_ready      (wd_ready),
    .wd_data       (original_outputs[256:1]),
    .wd_last       (original_outputs[257]),
    .overrun_event (original_outputs[258]),
    .wr_credit     (original_outputs[259])
  );

  dlrx_wdata_buf_mutant mutant (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_enable   (test_enable),
    .data_flit     (buffer_data_flit),
    .flit_data     (flit_data),
    .data_keep     (buffer_keep),
    .rollback      (buffer_rollback),
    .withdraw      (buffer_withdraw),
    .commit        (buffer_commit),
    .credit_return (buffer_credit_return),
    .command_taken (command_taken),
    .command_size  (command_size),
    .wd_valid      (mutant_outputs[0]),
    .wd_ready      (wd_ready),
    .wd_data       (mutant_outputs[256:1]),
    .wd_last       (mutant_outputs[257]),
    .overrun_event (mutant_outputs[258]),
    .wr_credit     (mutant_outputs[259])
  );

  assign original_overrun = original_outputs[258];

  // ---------------------------------------------------------------------------
  // State of the two copies
  // ---------------------------------------------------------------------------
  `define BOTH(path) (original.path == mutant.path)

  // Macro pins, written data aside, which both copies take from flit_data
  logic same_pins;

  assign same_pins = `BOTH(read_q) && `BOTH(write_q) && `BOTH(address_q);

  logic [3:0] same_macro;
  logic [2:0] same_entry;

  assign same_macro[0] = `BOTH(u_sram_0.capture) && `BOTH(u_sram_0.read_data)
                      && `BOTH(u_sram_0.u_capture_gate.u_icg.enable_latched);
  assign same_macro[1] = `BOTH(u_sram_1.capture) && `BOTH(u_sram_1.read_data)
                      && `BOTH(u_sram_1.u_capture_gate.u_icg.enable_latched);
  assign same_macro[2] = `BOTH(u_sram_2.capture) && `BOTH(u_sram_2.read_data)
                      && `BOTH(u_sram_2.u_capture_gate.u_icg.enable_latched);
  assign same_macro[3] = `BOTH(u_sram_3.capture) && `BOTH(u_sram_3.read_data)
                      && `BOTH(u_sram_3.u_capture_gate.u_icg.enable_latched);

  for (genvar e = 0; e < 3; e++) begin : g_same
    assign same_entry[e] = `BOTH(g_beat[e].data_q) && `BOTH(g_beat[e].u_gate.u_icg.enable_latched);
  end

  logic same_state;

  assign same_state = `BOTH(alloc_ptr)
                   && `BOTH(commit_ptr)
                   && `BOTH(used_alloc)
                   && `BOTH(used_commit)
                   && `BOTH(write_prior_q)
                   && `BOTH(overrun_event)
                   && `BOTH(read_ptr)
                   && `BOTH(named_q)
                   && `BOTH(capture_q)
                   && `BOTH(held_q)
                   && `BOTH(wd_valid)
                   && `BOTH(count_q)
                   && `BOTH(count_copy)
                   && `BOTH(last_q)
                   && `BOTH(slot_freed)
                   && `BOTH(owed_q)
                   && `BOTH(wr_credit)
                   && `BOTH(u_count_gate.u_icg.enable_latched)
                   && same_pins
                   && (same_macro == '1)
                   && (same_entry == '1);

  `undef BOTH

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  logic first;

  first_step u_first (
    .first (first)
  );

  // Both copies start from one arbitrary state with the clock low, so every
  // latch has seen its enable before the first edge. The reset is held until
  // an edge has taken it, since owed_q is bounded only from a reset.
  logic reset_taken;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) reset_taken <= 1'b1;
  end

  always_comb begin
    if (first) begin
      equal_start: assume (same_state);
      clock_low_first: assume (!clk);
      no_reset_yet: assume (!reset_taken);
    end
    if (!reset_taken) reset_first: assume (!rst_sync_n);
  end

  // ---------------------------------------------------------------------------
  // Credits owed
  // ---------------------------------------------------------------------------
  // Credits in tenths, those still on their way included. A cycle with
  // credits owed pays 10, while freed slots (at most every other cycle) and
  // the data flits of a run to be dropped (two words each) earn 5 a cycle
  // at most, so the sum never grows while owed_q is above 0.
  logic        dropping;
  logic        data_in_stage_1;
  logic [15:0] owed_tenths;

  assign dropping        = u_replay.drop_credit_q;
  assign data_in_stage_1 = u_flit.s1_valid_q && (u_flit.s1_kind_q == KIND_DATA1);

  assign owed_tenths = 16'd10 * original.owed_q
                     + 16'd5 * original.slot_freed
                     + 16'd10 * wr_credit_return
                     + (dropping ? 16'd10 * u_replay.run_data_q
                                 + 16'd10 * u_replay.s2_data
                                 + 16'd5 * data_in_stage_1
                                 : 16'd0);

  // Beat queue
  logic [1:0] beats;
  logic [2:0] last_flags;

  assign beats      = original.count_q;
  assign last_flags = original.last_q;

  // ---------------------------------------------------------------------------
  // Outputs and lemmas
  // ---------------------------------------------------------------------------
  always_comb begin
    same_outputs: assert (original_outputs == mutant_outputs && same_pins);
`ifndef FREE_DECISIONS
    lemma_same_state: assert (same_state);
    // The buffer's own state means nothing before the reset edge
    if (reset_taken) begin
      lemma_owed: assert (owed_tenths < 16'd320);
      lemma_beats_valid: assert (original.wd_valid == (beats != 2'd0));
      // Beats queue in pairs, so a last beat never follows a last beat
      lemma_last_flags: assert ((beats == 2'd0)
                                || (beats == 2'd1 && last_flags[0])
                                || (beats == 2'd2 && last_flags[1:0] == 2'b10)
                                || (beats == 2'd3 && last_flags == 3'b101));
      lemma_freed_apart: assert (!original.slot_freed || !beats[0]);
      lemma_data_phase: assert (!data_in_stage_1 || !u_flit.phase_q);
    end
`endif
  end

endmodule
