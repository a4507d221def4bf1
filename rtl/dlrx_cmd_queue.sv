// ---------------------------------------------------------------------------
// dlrx_cmd_queue.sv  valid/ready command queue with registered outputs
// ---------------------------------------------------------------------------

module dlrx_cmd_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             test_enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             room,
  output logic             burst_room,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The output register is one of the DEPTH entries.
  localparam int SLOTS   = DEPTH - 1;
  localparam int POINTER = $clog2(SLOTS);
  localparam int COUNT   = $clog2(DEPTH + 1);
  localparam int BURST   = 5;

  logic [POINTER-1:0] head_q;
  logic [POINTER-1:0] tail_q;
  logic [COUNT-1:0]   total_q;
  logic [WIDTH-1:0]   entry_q [SLOTS];

  logic               pop;
  logic               out_free;
  logic               stored_any;
  logic               take_head;
  logic               bypass;
  logic               push;
  logic               out_valid_next;

  function automatic logic [POINTER-1:0] step(logic [POINTER-1:0] pointer);
    step = (pointer == POINTER'(SLOTS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // The output register is filled first, so entries are stored behind it
  // only when total_q is above one.
  assign pop        = out_valid & out_ready;
  assign out_free   = !out_valid | pop;
  assign stored_any = total_q > COUNT'(1);
  assign take_head  = out_free & stored_any;
  assign bypass     = out_free & !stored_any & in_valid;
  assign push       = in_valid & !bypass;

  assign out_valid_next = !out_free | stored_any | in_valid;

  // ---------------------------------------------------------------------------
  // Occupancy and room
  // ---------------------------------------------------------------------------
  // Both outcomes of the pop are prepared from registers and in_valid, and
  // out_ready only selects between them.
  logic [COUNT-1:0] total_stay;
  logic [COUNT-1:0] total_less;

  assign total_stay = total_q + COUNT'(in_valid);
  assign total_less = total_q - COUNT'(!in_valid);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      total_q    <= '0;
      room       <= 1'b1;
      burst_room <= 1'b1;
    end else if (pop) begin
      total_q    <= total_less;
      room       <= total_less < COUNT'(DEPTH);
      burst_room <= total_less <= COUNT'(DEPTH - BURST);
    end else begin
      total_q    <= total_stay;
      room       <= total_stay < COUNT'(DEPTH);
      burst_room <= total_stay <= COUNT'(DEPTH - BURST);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and output
  // ---------------------------------------------------------------------------
  logic             out_load;
  logic             out_clk;
  logic [WIDTH-1:0] head_data;

  assign out_load = take_head | bypass;

  // Each copy of the head pointer selects one slice of the head entry, so
  // that no single flop drives the whole multiplexer. A copy takes the same
  // reset, enable and next value as head_q, and so always equals it. WIDTH
  // is a multiple of HEAD_COPIES.
  localparam int HEAD_COPIES = 8;
  localparam int HEAD_SLICE  = WIDTH / HEAD_COPIES;

  logic [HEAD_COPIES-1:0][POINTER-1:0] head_copy;

  // SLOTS need not be a power of two, so the head is selected by compare
  always_comb begin
    head_data = '0;
    for (int k = 0; k < HEAD_COPIES; k++) begin
      for (int e = 0; e < SLOTS; e++) begin
        if (head_copy[k] == POINTER'(e))
          head_data[k*HEAD_SLICE +: HEAD_SLICE] = entry_q[e][k*HEAD_SLICE +: HEAD_SLICE];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tail_q    <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;

      if (push)
        tail_q <= step(tail_q);
    end
  end

  // The head moves only while entries are stored. The gate leaves out_ready
  // out of its enable, which stays a compare of total_q.
  logic head_clk;

  dlrx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!rst_sync_n || stored_any),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_sync_n) begin
      head_q    <= '0;
      head_copy <= '0;
    end else if (take_head) begin
      head_q <= step(head_q);
      for (int k = 0; k < HEAD_COPIES; k++)
        head_copy[k] <= step(head_q);
    end
  end

  dlrx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= stored_any ? head_data : in_data;
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The tail entry is written for every incoming command, also one that
  // bypasses into the output register, so that the write enables do not
  // wait for out_ready. The tail entry is free whenever there is room.
  for (genvar e = 0; e < SLOTS; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    dlrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (tail_q == POINTER'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
    end

    assign entry_q[e] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Unknown operands are skipped, because the reset synchronizer can release
  // before the first reset when a four-state run starts from X.
  property p_no_overflow;
    @(posedge clk) disable iff (rst_sync_n !== 1'b1 || $isunknown({in_valid, pop, total_q}))
      !(in_valid && !pop && (total_q == COUNT'(DEPTH)));
  endproperty

  a_no_overflow : assert property (p_no_overflow);

endmodule
