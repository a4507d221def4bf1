// ---------------------------------------------------------------------------
// error_summary.sv  ERROR_SUMMARY rules on the release 1.2 registers
// ---------------------------------------------------------------------------

// Every input of the register unit is left free, test_enable too, so the
// rules hold with the clock gates open or working
module error_summary (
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

  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;
  logic [15:0] replay_timeout;

  dlrx_regs u_regs (.*);

  // ---------------------------------------------------------------------------
  // Bits and their counters
  // ---------------------------------------------------------------------------
  localparam logic [7:0]       ADDRESS_ERROR_SUMMARY = 8'h0C;
  localparam logic [3:0][7:0]  COUNTER_ADDRESS       = {8'h08, 8'h07, 8'h05, 8'h04};

  logic [3:0]        event_input;
  logic [3:0][31:0]  count;

  assign event_input = {event_overrun, event_protocol_error, event_seq_gap, event_crc_error};
  assign count       = {u_regs.counter[4], u_regs.counter[3], u_regs.counter[1], u_regs.counter[0]};

  // The unit registers each event before its counter adds it, so a counter
  // takes an event at the edge after the one that samples the input
  logic [3:0] event_taken;

  always_ff @(posedge clk) begin
    event_taken <= event_input;
  end

  // Writes as they take effect at the next edge
  logic       register_write;
  logic [3:0] summary_clear;
  logic [3:0] counter_clear;
  logic [3:0] saturated;

  assign register_write = access_valid && access_write;

  for (genvar i = 0; i < 4; i++) begin : g_writes
    assign summary_clear[i] = register_write && access_address == ADDRESS_ERROR_SUMMARY && access_write_data[i];
    assign counter_clear[i] = register_write && access_address == COUNTER_ADDRESS[i];
    assign saturated[i]     = count[i] == 32'hFFFF_FFFF;
  end

  // ---------------------------------------------------------------------------
  // Rule of the task
  // ---------------------------------------------------------------------------
  // The rule's case at the coming edge. The saturated case leaves out both
  // clearing writes, which the other two rules cover for any count.
  logic [3:0] rule_case;

`ifdef CLEAR_WRITE
  assign rule_case = event_taken & summary_clear;
`elsif SATURATED
  assign rule_case = event_taken & saturated & ~summary_clear & ~counter_clear;
`elsif COUNTER_CLEAR
  assign rule_case = event_taken & counter_clear;
`else
  assign rule_case = '0;
`endif

  logic       first;
  logic       clocked = 1'b0;
  logic [3:0] rule_edge;

  first_step u_first (
    .first (first)
  );

  // event_taken holds an input only after the first edge, and a core reset
  // clears the bits at its own edge
  always_ff @(posedge clk) begin
    clocked   <= 1'b1;
    rule_edge <= (!clocked || !rst_sync_n) ? 4'h0 : rule_case;
  end

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  // The clock is a free input. It starts low, so the first edge takes inputs
  // that the run has set and gate enables that the latches have seen.
  always_comb begin
    if (first)
      clock_low_first: assume (!clk);
`ifndef FREE_START
    if (!clocked)
      power_up_reset: assume (!rst_sync_n);
`endif
  end

  // ---------------------------------------------------------------------------
  // Bit set after the rule's edge
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 4; i++) begin : g_bit
    always_comb begin
      if (clocked) begin
        bit_set: assert (!rule_edge[i] || u_regs.error_summary[i]);
        rule_reached: cover (rule_edge[i]);
      end
    end
  end

  // The gated increments of the four events equal the inputs taken at the
  // last edge. A stopped clock leaves induction no edge to learn this from.
  always_comb begin
    if (clocked)
      lemma_events: assert (event_taken == {u_regs.counter_increment[4][0], u_regs.counter_increment[3][0],
                                            u_regs.counter_increment[1][0], u_regs.counter_increment[0][0]});
  end

endmodule
