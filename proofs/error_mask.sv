// ---------------------------------------------------------------------------
// error_mask.sv  ERROR_MASK same-edge rule (since release 1.4)
// ---------------------------------------------------------------------------

// Every input of the register unit is left free, test_enable too
module error_mask (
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
  // Registers as the specification states them
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ADDRESS_STATUS        = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR_SUMMARY = 8'h0C;
  localparam logic [7:0] ADDRESS_ERROR_MASK    = 8'h0D;

  logic       register_write;
  logic [3:0] event_input;
  logic [3:0] event_taken;
  logic [3:0] summary_clear;
  logic [3:0] expected_summary;
  logic [3:0] expected_mask;
  logic       expected_status;
  logic       mask_write;

  assign register_write = access_valid && access_write;
  assign event_input    = {event_overrun, event_protocol_error, event_seq_gap, event_crc_error};
  assign summary_clear  = (register_write && access_address == ADDRESS_ERROR_SUMMARY) ? access_write_data[3:0] : 4'h0;
  assign mask_write     = register_write && access_address == ADDRESS_ERROR_MASK;

  // Events reach the summary one edge after the unit samples them
  always_ff @(posedge clk) begin
    event_taken <= event_input;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      expected_summary <= '0;
      expected_mask    <= '0;
    end else begin
      expected_summary <= (expected_summary & ~summary_clear) | event_taken;
      if (mask_write)
        expected_mask <= access_write_data[3:0];
    end
  end

  assign expected_status = |(expected_summary & ~expected_mask);

  // ---------------------------------------------------------------------------
  // Reads of STATUS and the same-edge case before them
  // ---------------------------------------------------------------------------
  logic first;
  logic clocked = 1'b0;
  logic started = 1'b0;
  logic status_read;
  logic read_expected;
  logic same_edge;
  logic same_edge_read;

  first_step u_first (
    .first (first)
  );

  always_ff @(posedge clk) begin
    clocked        <= 1'b1;
    started        <= clocked;
    status_read    <= access_valid && !access_write && access_address == ADDRESS_STATUS;
    read_expected  <= expected_status;
    same_edge      <= clocked && rst_sync_n && mask_write && event_taken != 4'h0;
    same_edge_read <= same_edge && access_valid && !access_write && access_address == ADDRESS_STATUS;
  end

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  // The clock starts low and the run starts in a core reset
  always_comb begin
    if (first)
      clock_low_first: assume (!clk);
    if (!clocked)
      power_up_reset: assume (!rst_sync_n);
  end

  // ---------------------------------------------------------------------------
  // STATUS bit 2 after each edge
  // ---------------------------------------------------------------------------
  always_comb begin
    if (started) begin
      status_bit: assert (!status_read || access_read_data[2] == read_expected);
      same_edge_reached: cover (same_edge_read);
    end
  end

  // The shadow registers equal the unit's, so that induction needs no depth
  // to learn them. The twin runs without them, so that it fails on the rule.
`ifdef LEMMAS
  always_comb begin
    if (clocked) begin
      lemma_events: assert (event_taken == {u_regs.counter_increment[4][0], u_regs.counter_increment[3][0],
                                            u_regs.counter_increment[1][0], u_regs.counter_increment[0][0]});
      lemma_summary: assert (expected_summary == u_regs.error_summary);
      lemma_mask: assert (expected_mask == u_regs.error_mask);
    end
  end
`endif

endmodule
