// ---------------------------------------------------------------------------
// counter_gate.sv  register unit against a counter gate held open
// ---------------------------------------------------------------------------

// Every input of the register unit is left free, test_enable too. The rest
// of the block sees only the unit's outputs, so equal outputs here mean
// equal ports of the block.
module counter_gate (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_enable,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  input  logic        event_crc_error,
  input  logic        event_seq_gap,
  input  logic        event_replay_request,
  input  logic        event_protocol_error,
  input  logic        event_overrun,
  input  logic [2:0]  event_good_flits,
  input  logic        event_read_command,
  input  logic        event_write_command,
  input  logic        status_discarding,
  input  logic        status_restart,
  input  logic [11:0] status_expected_seq
);

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  localparam int OUTPUT_BITS = 1 + 2 + 32 + 16;

  logic [OUTPUT_BITS-1:0] original_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  dlrx_regs original (
    .access_done      (original_outputs[0]),
    .access_status    (original_outputs[2:1]),
    .access_read_data (original_outputs[34:3]),
    .replay_timeout   (original_outputs[50:35]),
    .*
  );

  dlrx_regs_mutant mutant (
    .access_done      (mutant_outputs[0]),
    .access_status    (mutant_outputs[2:1]),
    .access_read_data (mutant_outputs[34:3]),
    .replay_timeout   (mutant_outputs[50:35]),
    .*
  );

  // ---------------------------------------------------------------------------
  // State of the two copies
  // ---------------------------------------------------------------------------
  `define BOTH(path) (original.path == mutant.path)

  // Every register, and every gate's latch but that of the held counter
  logic [8:0] same_counter_gate;
  logic       same_state;

  for (genvar i = 0; i < 8; i++) begin : g_same
    assign same_counter_gate[i] = (i == 3) || `BOTH(g_counter[i].u_gate.u_icg.enable_latched);
  end

  assign same_counter_gate[8] = `BOTH(u_rare_gate.u_icg.enable_latched)
                             && `BOTH(u_scratch_gate.u_icg.enable_latched)
                             && `BOTH(u_replay_timeout_gate.u_icg.enable_latched)
                             && `BOTH(u_error_summary_gate.u_icg.enable_latched)
                             && `BOTH(u_access_gate.u_icg.enable_latched);

  assign same_state = `BOTH(replay_timeout_value)
                   && `BOTH(replay_timeout_zero)
                   && `BOTH(scratch)
                   && `BOTH(counter_increment)
                   && `BOTH(counter)
                   && `BOTH(error_summary)
`ifdef ERROR_MASK
                   && `BOTH(error_mask)
`endif
                   && `BOTH(access_done)
                   && `BOTH(access_no_register)
                   && `BOTH(access_read_data)
                   && (same_counter_gate == '1);

  `undef BOTH

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  logic first;

  first_step u_first (
    .first (first)
  );

  // Both copies start from one arbitrary state with the clock low, so every
  // latch has seen its enable before the first edge
  always_comb begin
    if (first) begin
      equal_start: assume (same_state);
      clock_low_first: assume (!clk);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs and lemma
  // ---------------------------------------------------------------------------
  always_comb begin
    same_outputs: assert (original_outputs == mutant_outputs);
`ifndef PORTS_ONLY
    lemma_same_state: assert (same_state);
`endif
  end

endmodule
