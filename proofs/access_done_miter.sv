// ---------------------------------------------------------------------------
// access_done_miter.sv  registers and ring node against the access_done mutant
// ---------------------------------------------------------------------------

// The registers and the ring node, connected as in dlrx. The rest of the block
// takes only ring_out_valid, ring_out_data and replay_timeout from them, so
// equal outputs here for every input sequence mean equal ports of dlrx.
module access_done_unit #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_sync_n,
  input  logic        ring_rst_sync_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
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
  input  logic [11:0] status_expected_seq,
  output logic [15:0] replay_timeout
);

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;

  if (MUTANT) begin : g_regs
    dlrx_regs_mutant u_regs (.test_enable (scan_en), .*);
  end else begin : g_regs
    dlrx_regs u_regs (.test_enable (scan_en), .*);
  end

  dlrx_ring_node u_ring (.*);

endmodule

module access_done_miter #(
  parameter int CLK_EDGES_PER_RING = 2
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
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

  // scan_mode and scan_en are left free. At 1, scan_mode passes each reset
  // straight through, so resets of any length, released at any time, are
  // covered, and scan_en holds every clock gate open. ring_in is free too,
  // so packets may arrive in any ring cycle, also during an access.
  logic rst_sync_n;
  logic ring_rst_sync_n;

  dlrx_reset_sync u_rst_sync_core (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  dlrx_reset_sync u_rst_sync_ring (
    .clk        (ring_clk),
    .rst_in_n   (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  logic        original_ring_out_valid;
  logic [63:0] original_ring_out_data;
  logic [15:0] original_replay_timeout;
  logic        mutant_ring_out_valid;
  logic [63:0] mutant_ring_out_data;
  logic [15:0] mutant_replay_timeout;

  access_done_unit #(
    .MUTANT (1'b0)
  ) original (
    .ring_out_valid (original_ring_out_valid),
    .ring_out_data  (original_ring_out_data),
    .replay_timeout (original_replay_timeout),
    .*
  );

  access_done_unit #(
    .MUTANT (1'b1)
  ) mutant (
    .ring_out_valid (mutant_ring_out_valid),
    .ring_out_data  (mutant_ring_out_data),
    .replay_timeout (mutant_replay_timeout),
    .*
  );

  // ---------------------------------------------------------------------------
  // Clock relation
  // ---------------------------------------------------------------------------
  // ring_edges counts ring_clk edges. At each clk edge the core side notes
  // the count it has seen and the clk edges since the last ring edge.
  logic [1:0] ring_edges;
  logic [1:0] ring_edges_seen;
  logic [1:0] clk_edges;

  always_ff @(posedge ring_clk) begin
    ring_edges <= ring_edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    ring_edges_seen <= ring_edges;
    if (ring_edges != ring_edges_seen) begin
      clk_edges <= 2'd1;
    end else if (clk_edges != 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets taken
  // ---------------------------------------------------------------------------
  // A core reset and a ring reset have each been taken and released, so the
  // control state no longer comes from the arbitrary start
  logic core_reset_taken = 1'b0;
  logic core_released    = 1'b0;
  logic ring_reset_taken = 1'b0;
  logic ring_released    = 1'b0;
  logic released;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_reset_taken <= 1'b1;
    end else if (core_reset_taken) begin
      core_released <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_reset_taken <= 1'b1;
    end else if (ring_reset_taken) begin
      ring_released <= 1'b1;
    end
  end

  assign released = core_released && ring_released;

  // ---------------------------------------------------------------------------
  // State of the two copies
  // ---------------------------------------------------------------------------
  `define BOTH(path) (original.path == mutant.path)

  logic same_state;

  assign same_state = `BOTH(g_regs.u_regs.replay_timeout_value)
                   && `BOTH(g_regs.u_regs.replay_timeout_zero)
                   && `BOTH(g_regs.u_regs.scratch)
                   && `BOTH(g_regs.u_regs.counter_increment)
                   && `BOTH(g_regs.u_regs.counter)
                   && `BOTH(g_regs.u_regs.error_summary)
`ifdef ERROR_MASK
                   && `BOTH(g_regs.u_regs.error_mask)
`endif
                   && `BOTH(g_regs.u_regs.access_no_register)
                   && `BOTH(g_regs.u_regs.access_read_data)
                   && `BOTH(u_ring.start_wait)
                   && `BOTH(u_ring.busy)
                   && `BOTH(u_ring.request)
                   && `BOTH(u_ring.held_write)
                   && `BOTH(u_ring.held_address)
                   && `BOTH(u_ring.held_data)
                   && `BOTH(u_ring.out_valid)
                   && `BOTH(u_ring.ring_out_data)
                   && `BOTH(u_ring.held_clk)
                   && `BOTH(u_ring.u_core_ready_sync.sync_stage)
                   && `BOTH(u_ring.u_acknowledge_sync.sync_stage)
                   && `BOTH(u_ring.u_request_sync.sync_stage)
                   && `BOTH(u_ring.u_busy_sync.sync_stage)
                   && `BOTH(u_ring.reset_met)
                   && `BOTH(u_ring.armed)
                   && `BOTH(u_ring.waiting)
                   && `BOTH(u_ring.acknowledge)
                   && `BOTH(u_ring.reply_status);

  logic done_apart;
  logic gate_apart;
  logic data_apart;
  logic status_apart;

  assign done_apart   = !`BOTH(g_regs.u_regs.access_done);
  assign gate_apart   = !`BOTH(u_ring.reply_clk);
  assign data_apart   = !`BOTH(u_ring.reply_data);
  assign status_apart = !`BOTH(u_ring.reply_status);

  `undef BOTH

  // The reply status of the copies parted at the last clk edge
  logic status_apart_before;
  logic status_parted;

  always_ff @(posedge clk) begin
    status_apart_before <= status_apart;
  end

  assign status_parted = status_apart && !status_apart_before;

  // The mutant's access_done rises at the first edge of a core reset that
  // meets an access in its first cycle. In or out of reset, the next edge
  // finds the request up with nothing armed, waiting or acknowledged, so the
  // stale branch sets status 1 in both copies while the mutant's reply data
  // takes the read data. A reply with status 1 never carries reply_data.
  logic pulse;

  assign pulse = mutant.g_regs.u_regs.access_done
              && !original.u_ring.armed
              && !original.u_ring.waiting
              && !original.u_ring.acknowledge
              && original.u_ring.request_clk;

  // An access starts in the first cycle of request_clk, and the request was
  // still up when that edge sampled it. Dropping it would take two ring edges
  // within two clk edges.
  logic [1:0] request_stage;
  logic       access_start;
  logic       request_rising;

  assign request_stage  = original.u_ring.u_request_sync.sync_stage;
  assign access_start   = original.u_ring.armed && original.u_ring.request_clk;
  assign request_rising = request_stage[0] && !request_stage[1];

  // Nothing is armed while an access waits or is acknowledged. A reset
  // clears armed and arming clears the acknowledge, so this holds from any
  // state that meets it, and a core reset that keeps the acknowledge cannot
  // meet an armed access.
  logic access_alone;

  assign access_alone = !(original.u_ring.armed && (original.u_ring.waiting || original.u_ring.acknowledge));

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  logic first;

  first_step u_first (
    .first (first)
  );

  always_comb begin
    // One arbitrary state in both copies. The request synchronizer holds the
    // request, as any start reached under the clock relation below would.
    if (first) begin
      equal_start: assume (same_state && !done_apart && !gate_apart && !data_apart);
      request_settled: assume (request_stage == {2{original.u_ring.request}});
      alone_start: assume (access_alone);
    end

    // ring_clk at 100 MHz against clk at 1.1 GHz gives about 11 clk edges
    // between ring edges, and CLK_EDGES_PER_RING asks for far fewer. Edges of
    // both clocks may fall in one step.
    ring_clock_slower: assume (ring_edges == ring_edges_seen
                            || (ring_edges == ring_edges_seen + 2'd1 && clk_edges >= CLK_EDGES_PER_RING));
  end

  // ---------------------------------------------------------------------------
  // Ports and lemmas
  // ---------------------------------------------------------------------------
  always_comb begin
    same_ring_out_valid: assert (original_ring_out_valid == mutant_ring_out_valid);
    same_ring_out_data: assert (original_ring_out_data == mutant_ring_out_data);
    same_replay_timeout: assert (original_replay_timeout == mutant_replay_timeout);
`ifdef STATUS_ONLY
    status_kept: assert (!released || !status_parted);
`else
    lemma_same_state: assert (same_state);
    lemma_pulse: assert (!done_apart || pulse);
    lemma_access_alone: assert (access_alone);
    lemma_data: assert (!data_apart || original.u_ring.reply_status == 2'd1);
    lemma_access_start: assert (!access_start || request_stage[0]);
    lemma_request_rising: assert (!request_rising || clk_edges <= 2'd1);
    lemma_request_sampled: assert (ring_edges != ring_edges_seen || request_stage[0] == original.u_ring.request);
`endif
  end

  // ---------------------------------------------------------------------------
  // Reach
  // ---------------------------------------------------------------------------
  // A stray access_done, and a status-1 reply sent after it while the
  // copies' reply data differ. Both count only after the resets, since the
  // arbitrary start state shows them trivially.
  logic pulse_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (released && done_apart) begin
      pulse_seen <= 1'b1;
    end
  end

  always_comb begin
    reach_pulse: cover (released && done_apart);
    reach_masked_reply: cover (pulse_seen && data_apart && original.u_ring.complete);
  end

endmodule
