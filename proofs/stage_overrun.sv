// ---------------------------------------------------------------------------
// stage_overrun.sv  staging buffer against overrun without its reset
// ---------------------------------------------------------------------------

// The tracker samples the overrun flag at every edge, and reads the sample
// only at the edge after a control flit's second word in stage 1. Equal
// flags at those edges, and equal other outputs, mean equal ports of the
// block. Every tracker and release input is left free.
module stage_overrun
  import dlrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_enable,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         discarding,
  input  logic         drop_now,
  input  logic         realign,
  input  logic [2:0]   realign_count,
  input  logic         commit,
  input  logic         credit_return,
  input  logic         queue_room,
  input  logic         unpack_busy,
  input  logic         entry_done
);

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

  dlrx_flit_asm u_flit_asm (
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

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  logic         original_entry_valid;
  logic [127:0] original_entry_data;
  logic         original_overrun;
  logic         original_cmd_credit;
  logic         mutant_entry_valid;
  logic [127:0] mutant_entry_data;
  logic         mutant_overrun;
  logic         mutant_cmd_credit;

  dlrx_stage_buf original (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_enable   (test_enable),
    .open          (s1_kind == KIND_CTRL0),
    .close         (s1_kind == KIND_CTRL1),
    .has_commands  (w0_has_commands),
    .command_data  (flit_data[127:0]),
    .commit        (commit),
    .credit_return (credit_return),
    .queue_room    (queue_room),
    .unpack_busy   (unpack_busy),
    .entry_done    (entry_done),
    .entry_valid   (original_entry_valid),
    .entry_data    (original_entry_data),
    .overrun       (original_overrun),
    .cmd_credit    (original_cmd_credit)
  );

  dlrx_stage_buf_mutant mutant (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_enable   (test_enable),
    .open          (s1_kind == KIND_CTRL0),
    .close         (s1_kind == KIND_CTRL1),
    .has_commands  (w0_has_commands),
    .command_data  (flit_data[127:0]),
    .commit        (commit),
    .credit_return (credit_return),
    .queue_room    (queue_room),
    .unpack_busy   (unpack_busy),
    .entry_done    (entry_done),
    .entry_valid   (mutant_entry_valid),
    .entry_data    (mutant_entry_data),
    .overrun       (mutant_overrun),
    .cmd_credit    (mutant_cmd_credit)
  );

  // ---------------------------------------------------------------------------
  // State of the two copies
  // ---------------------------------------------------------------------------
  `define BOTH(path) (original.path == mutant.path)

  logic same_state;
  logic flag_apart;
  logic flit_start;

  assign same_state = `BOTH(commit_ptr)
                   && `BOTH(read_ptr)
                   && `BOTH(used_q)
                   && `BOTH(write_q)
                   && `BOTH(read_q)
                   && `BOTH(spec_q)
                   && `BOTH(address_q)
                   && `BOTH(written_q)
                   && `BOTH(tag_valid_q)
                   && `BOTH(tag_spec_q)
                   && `BOTH(tag_good_q)
                   && `BOTH(entry_valid)
                   && `BOTH(owed_q)
                   && `BOTH(cmd_credit);

  `undef BOTH

  // The flags part only at a reset, and meet again at the next open. Until
  // then no control flit has its second word in stage 1, and one whose first
  // word was taken still has that word there.
  assign flag_apart = original_overrun != mutant_overrun;
  assign flit_start = (!u_flit_asm.phase_q || (u_flit_asm.remaining_q != '0) ||
                       (u_flit_asm.s1_valid_q && (u_flit_asm.s1_kind_q == KIND_CTRL0))) &&
                      !(u_flit_asm.s1_valid_q && (u_flit_asm.s1_kind_q == KIND_CTRL1));

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  logic first;

  first_step u_first (
    .first (first)
  );

  always_comb begin
    if (first) begin
      equal_start: assume (same_state && !flag_apart);
      clock_low_first: assume (!clk);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs and lemmas
  // ---------------------------------------------------------------------------
  always_comb begin
    same_outputs: assert ({original_entry_valid, original_entry_data, original_cmd_credit} ==
                          {mutant_entry_valid, mutant_entry_data, mutant_cmd_credit});
`ifndef ANY_EDGE
    same_overrun_at_close: assert (!(s1_valid && (s1_kind == KIND_CTRL1)) || !flag_apart);
`else
    same_overrun: assert (!flag_apart);
`endif
`ifndef PORTS_ONLY
    lemma_same_state: assert (same_state);
    lemma_flit_start: assert (!flag_apart || flit_start);
`endif
  end

endmodule
