// ---------------------------------------------------------------------------
// dlrx_wdata_buf.sv  write-data slots and the sch_wd beats
// ---------------------------------------------------------------------------

module dlrx_wdata_buf (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_enable,

  // flit assembly
  input  logic         data_flit,
  input  logic [511:0] flit_data,

  // tracker decision
  input  logic         data_keep,
  input  logic         rollback,
  input  logic         withdraw,
  input  logic         commit,
  input  logic [2:0]   credit_return,

  // write commands taken by the scheduler
  input  logic         command_taken,
  input  logic         command_size,

  // scheduler
  output logic         wd_valid,
  input  logic         wd_ready,
  output logic [255:0] wd_data,
  output logic         wd_last,

  output logic         overrun_event,
  output logic         wr_credit
);

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  // used_alloc and used_commit count slots from the free pointer up to each
  // pointer, so bit 8 alone tells that no slot is left.
  logic [8:0] alloc_ptr;
  logic [8:0] commit_ptr;
  logic [8:0] used_alloc;
  logic [8:0] used_commit;

  logic       slot_freed;
  logic       write_alloc;
  logic       write_commit;
  logic       write_next;
  logic       full_now;
  logic [8:0] alloc_plus;
  logic [8:0] alloc_minus;
  logic [8:0] commit_plus;
  logic [8:0] used_back;
  logic       write_prior_q;
  logic       take_back;

  // Decisions arrive late in the cycle, so they only select among values
  // built from registers.
  function automatic logic [8:0] count_step(logic [8:0] value, logic up, logic down);
    case ({up, down})
      2'b10:   count_step = value + 9'd1;
      2'b01:   count_step = value - 9'd1;
      default: count_step = value;
    endcase
  endfunction

  assign full_now     = rollback ? used_commit[8] : used_alloc[8];
  assign write_alloc  = data_flit & data_keep & !used_alloc[8];
  assign write_commit = data_flit & data_keep & !used_commit[8];
  assign write_next   = rollback ? write_commit : write_alloc;

  assign alloc_plus  = alloc_ptr + 9'd1;
  assign commit_plus = commit_ptr + 9'd1;

  // A replay flit where a data flit was due is known two cycles after its
  // write. No other data write comes between, so its slot is the last one
  // allocated, and it is handed back when the flit had one.
  assign alloc_minus = alloc_ptr - 9'd1;
  assign used_back   = count_step(used_alloc, 1'b0, slot_freed) - 9'd1;
  assign take_back   = withdraw & write_prior_q;

  logic       write_q;
  logic       read_q;
  logic [7:0] address_q;
  logic       read_next;
  logic [8:0] read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      alloc_ptr     <= '0;
      commit_ptr    <= '0;
      used_alloc    <= '0;
      used_commit   <= '0;
      write_q       <= 1'b0;
      write_prior_q <= 1'b0;
      address_q     <= '0;
      overrun_event <= 1'b0;
    end else begin
      write_q       <= write_next;
      write_prior_q <= write_q;
      overrun_event <= data_flit & data_keep & full_now;

      if (write_next)
        address_q <= rollback ? commit_ptr[7:0] : alloc_ptr[7:0];
      else
        address_q <= read_ptr[7:0];

      if (rollback)
        alloc_ptr <= write_commit ? commit_plus : commit_ptr;
      else if (take_back)
        alloc_ptr <= alloc_minus;
      else
        alloc_ptr <= write_alloc ? alloc_plus : alloc_ptr;

      if (rollback)
        used_alloc <= count_step(used_commit, write_commit, slot_freed);
      else if (take_back)
        used_alloc <= used_back;
      else
        used_alloc <= count_step(used_alloc, write_alloc, slot_freed);

      if (commit)
        used_commit <= count_step(used_alloc, 1'b0, slot_freed);
      else
        used_commit <= count_step(used_commit, 1'b0, slot_freed);

      if (commit)
        commit_ptr <= alloc_ptr;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [127:0] read_data_0;
  logic [127:0] read_data_1;
  logic [127:0] read_data_2;
  logic [127:0] read_data_3;

  dlrx_sram_256x128 u_sram_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .read        (read_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (flit_data[127:0]),
    .read_data   (read_data_0)
  );

  dlrx_sram_256x128 u_sram_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .read        (read_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (flit_data[255:128]),
    .read_data   (read_data_1)
  );

  dlrx_sram_256x128 u_sram_2 (
    .clk         (clk),
    .test_enable (test_enable),
    .read        (read_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (flit_data[383:256]),
    .read_data   (read_data_2)
  );

  dlrx_sram_256x128 u_sram_3 (
    .clk         (clk),
    .test_enable (test_enable),
    .read        (read_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (flit_data[511:384]),
    .read_data   (read_data_3)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  // A slot is read when it is committed and named by a transferred write
  // command. The macros' read registers hold it until it moves, both beats
  // at once, into a three-beat queue whose head drives sch_wd.
  logic [8:0] named_q;
  logic       capture_q;
  logic       held_q;
  logic [1:0] count_q;
  logic       pop;
  logic       move;
  logic [1:0] count_after_pop;
  logic [1:0] count_next;
  logic       outstanding_none;
  logic       outstanding_one;
  logic       space;

  assign pop             = wd_valid & wd_ready;
  assign count_after_pop = count_q - {1'b0, pop};
  assign move            = held_q & (count_after_pop <= 2'd1);
  assign count_next      = count_after_pop + (move ? 2'd2 : 2'd0);

  // Without knowing later pops, the slot ahead of a new read must be able to
  // move into the queue before the new read is captured.
  assign outstanding_none = !(held_q & !move) & !capture_q;
  assign outstanding_one  = (held_q & !move) ^ capture_q;
  assign space            = outstanding_none | (outstanding_one & (count_next <= 2'd1));

  assign read_next = !write_next & !read_q & (read_ptr != commit_ptr) & (read_ptr != named_q) & space;

  // Each copy of count_q selects one slice of the beat queue's inputs, so
  // that no single flop drives the selects of all three 256-bit
  // multiplexers. A copy takes the same reset and next value as count_q, and
  // so always equals it.
  localparam int COUNT_COPIES = 16;
  localparam int BEAT_SLICE   = 256 / COUNT_COPIES;

  logic [COUNT_COPIES-1:0][1:0] count_copy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_q     <= 1'b0;
      read_ptr   <= '0;
      named_q    <= '0;
      capture_q  <= 1'b0;
      held_q     <= 1'b0;
      wd_valid   <= 1'b0;
    end else begin
      read_q    <= read_next;
      capture_q <= read_q;
      held_q    <= capture_q | (held_q & !move);
      wd_valid  <= count_next != '0;

      if (read_next)
        read_ptr <= read_ptr + 9'd1;

      if (command_taken)
        named_q <= named_q + (command_size ? 9'd2 : 9'd1);
    end
  end

  // The count changes only on a pop or a move, and both need wd_valid or
  // held_q, so the gate's enable comes from flops alone
  logic count_clk;

  dlrx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_sync_n || wd_valid || held_q),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_sync_n) begin
      count_q    <= '0;
      count_copy <= '0;
    end else begin
      count_q <= count_next;
      for (int k = 0; k < COUNT_COPIES; k++)
        count_copy[k] <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------------------
  logic [255:0] beat_0;
  logic [255:0] beat_1;
  logic [255:0] entry_q [3];
  logic [2:0]   last_q;
  logic [2:0]   load;
  logic [2:0]   entry_clk;
  logic [255:0] entry_next [3];
  logic [2:0]   last_next;

  assign beat_0 = {read_data_1, read_data_0};
  assign beat_1 = {read_data_3, read_data_2};

  // What an entry left empty takes does not matter, so the data sources
  // follow count_q alone. Only entry 1, with one beat queued, depends on the
  // pop, and then only at its last multiplexer.
  logic [255:0] entry_1_base;

  for (genvar k = 0; k < COUNT_COPIES; k++) begin : g_beat_slice
    localparam int LOW = k * BEAT_SLICE;

    assign entry_1_base[LOW +: BEAT_SLICE]  = (count_copy[k] == 2'd3) ? entry_q[2][LOW +: BEAT_SLICE]
                                            : ((count_copy[k] == 2'd0) ? beat_1[LOW +: BEAT_SLICE] : beat_0[LOW +: BEAT_SLICE]);
    assign entry_next[0][LOW +: BEAT_SLICE] = (count_copy[k] <= 2'd1) ? beat_0[LOW +: BEAT_SLICE] : entry_q[1][LOW +: BEAT_SLICE];
    assign entry_next[1][LOW +: BEAT_SLICE] = (pop & (count_copy[k] == 2'd1)) ? beat_1[LOW +: BEAT_SLICE]
                                                                                : entry_1_base[LOW +: BEAT_SLICE];
  end

  assign entry_next[2] = beat_1;

  always_comb begin
    last_next = {1'b1, last_q[2:1]};
    load      = {1'b0, pop, pop};

    if (move & (count_after_pop == 2'd0)) begin
      last_next[1:0] = 2'b10;
      load[1:0]      = 2'b11;
    end else if (move) begin
      last_next[2:1] = 2'b10;
      load[2:1]      = 2'b11;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_beat
    logic [255:0] data_q;

    dlrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data_q <= entry_next[e];
    end

    assign entry_q[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      last_q <= '0;
    else
      last_q <= (last_next & load) | (last_q & ~load);
  end

  assign wd_data = entry_q[0];
  assign wd_last = last_q[0];

  // ---------------------------------------------------------------------------
  // Freed slots and write credits
  // ---------------------------------------------------------------------------
  logic [8:0] owed_q;

  // A slot is counted free one cycle after its last beat, which keeps
  // sch_wd_ready out of the slot counters. Its credit follows later still,
  // so no flit can arrive for it before the count.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_freed <= 1'b0;
      owed_q     <= '0;
      wr_credit  <= 1'b0;
    end else begin
      slot_freed <= pop & wd_last;
      owed_q     <= owed_q + {8'd0, slot_freed} + {6'd0, credit_return} - {8'd0, owed_q != '0};
      wr_credit  <= owed_q != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Unknown operands are skipped, because the reset synchronizer can release
  // before the first reset when a four-state run starts from X.
  property p_single_port;
    @(posedge clk) disable iff (rst_sync_n !== 1'b1 || $isunknown({read_q, write_q}))
      !(read_q && write_q);
  endproperty

  a_single_port : assert property (p_single_port);

  property p_capture_free;
    @(posedge clk) disable iff (rst_sync_n !== 1'b1 || $isunknown({capture_q, held_q, move}))
      !(capture_q && held_q && !move);
  endproperty

  a_capture_free : assert property (p_capture_free);

  property p_withdraw_alone;
    @(posedge clk) disable iff (rst_sync_n !== 1'b1 || $isunknown({withdraw, rollback, data_flit}))
      withdraw |-> !rollback && !data_flit;
  endproperty

  a_withdraw_alone : assert property (p_withdraw_alone);

endmodule
