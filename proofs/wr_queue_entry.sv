// ---------------------------------------------------------------------------
// wr_queue_entry.sv  write queue against entry 5 with bit 1 stuck at 1
// ---------------------------------------------------------------------------

// The unpacker feeds both queues from free inputs, as in dlrx. The rest of
// the block sees only the queue's outputs, so equal outputs here mean equal
// ports of the block.
module wr_queue_entry
  import dlrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_enable,
  input  logic         entry_valid,
  input  logic [127:0] entry_data,
  input  logic         rd_room,
  input  logic         sch_wr_ready
);

  localparam int DEPTH = 32;
  localparam int SLOTS = DEPTH - 1;
  localparam int WIDTH = WR_QUEUE_WIDTH;

  localparam int OUTPUT_BITS = 3 + WIDTH;

  logic [OUTPUT_BITS-1:0]    original_outputs;
  logic [OUTPUT_BITS-1:0]    mutant_outputs;
  logic                      unpack_busy;
  logic                      wr_valid;
  logic [WIDTH-1:0]          wr_data;
  logic                      entry_done;
  logic                      rd_valid;
  logic [RD_QUEUE_WIDTH-1:0] rd_data;
  logic                      event_read;
  logic                      event_write;

  dlrx_unpack u_unpack (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_done  (entry_done),
    .busy        (unpack_busy),
    .rd_room     (rd_room),
    .wr_room     (original_outputs[0]),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .event_read  (event_read),
    .event_write (event_write)
  );

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  dlrx_cmd_queue #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) original (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .test_enable (test_enable),
    .in_valid    (wr_valid),
    .in_data     (wr_data),
    .room        (original_outputs[0]),
    .burst_room  (original_outputs[1]),
    .out_valid   (original_outputs[2]),
    .out_data    (original_outputs[OUTPUT_BITS-1:3]),
    .out_ready   (sch_wr_ready & rst_sync_n)
  );

  dlrx_cmd_queue_mutant #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) mutant (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .test_enable (test_enable),
    .in_valid    (wr_valid),
    .in_data     (wr_data),
    .room        (mutant_outputs[0]),
    .burst_room  (mutant_outputs[1]),
    .out_valid   (mutant_outputs[2]),
    .out_data    (mutant_outputs[OUTPUT_BITS-1:3]),
    .out_ready   (sch_wr_ready & rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // State of the two copies
  // ---------------------------------------------------------------------------
  `define BOTH(path) (original.path == mutant.path)

  logic [SLOTS-1:0] same_entry;
  logic [SLOTS-1:0] live_bit_one;
  logic [5:0]       stored;
  logic [5:0]       tail_expected;

  // An entry is live from its push until the head passes it
  assign stored        = (original.total_q > 6'd1) ? original.total_q - 6'd1 : 6'd0;
  assign tail_expected = (6'(original.head_q) + stored >= 6'(SLOTS)) ?
                         6'(original.head_q) + stored - 6'(SLOTS) : 6'(original.head_q) + stored;

  for (genvar e = 0; e < SLOTS; e++) begin : g_same
    logic [5:0] offset;
    assign offset = (6'(e) >= 6'(original.head_q)) ? 6'(e) - 6'(original.head_q) :
                                                     6'(e) + 6'(SLOTS) - 6'(original.head_q);
    assign same_entry[e]   = `BOTH(g_entry[e].data_q) && `BOTH(g_entry[e].u_gate.u_icg.enable_latched);
    assign live_bit_one[e] = (offset >= stored) || original.g_entry[e].data_q[1];
  end

  logic same_state;
  logic queue_shape;

  assign same_state = `BOTH(head_q)
                   && `BOTH(tail_q)
                   && `BOTH(total_q)
                   && `BOTH(head_copy)
                   && `BOTH(room)
                   && `BOTH(burst_room)
                   && `BOTH(out_valid)
                   && `BOTH(out_data)
                   && `BOTH(u_head_gate.u_icg.enable_latched)
                   && `BOTH(u_out_gate.u_icg.enable_latched)
                   && (same_entry == '1);

  assign queue_shape = (original.head_q < 5'(SLOTS))
                    && (original.total_q <= 6'(DEPTH))
                    && (6'(original.tail_q) == tail_expected)
                    && (original.head_copy == {8{original.head_q}})
                    && (original.out_valid == (original.total_q != '0))
                    && (original.room == (original.total_q < 6'(DEPTH)))
                    && (live_bit_one == '1);

  `undef BOTH

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  logic first;

  first_step u_first (
    .first (first)
  );

  // Both copies start from one arbitrary state with the clock low, so every
  // latch has seen its enable before the first edge. The start state is one
  // that a core reset leads to.
  always_comb begin
    if (first) begin
      equal_start: assume (same_state);
      shape_start: assume (queue_shape);
      clock_low_first: assume (!clk);
    end
    // The staging buffer presents no entry while the unpacker holds one
    entry_spacing: assume (!(entry_valid && unpack_busy));
`ifndef SCAN_SHIFT
    functional: assume (!test_enable);
`endif
  end

  // ---------------------------------------------------------------------------
  // Outputs and lemmas
  // ---------------------------------------------------------------------------
  always_comb begin
    same_outputs: assert (original_outputs == mutant_outputs);
`ifndef PORTS_ONLY
    lemma_same_state: assert (same_state);
    lemma_queue_shape: assert (queue_shape);
`endif
  end

endmodule
