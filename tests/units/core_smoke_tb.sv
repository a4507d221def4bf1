// ---------------------------------------------------------------------------
// core_smoke_tb.sv  directed smoke test of the dlrx core pipeline
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module core_smoke_tb #(
  parameter int QUEUE_DEPTH = 32
);

  // ---------------------------------------------------------------------------
  // Link format
  // ---------------------------------------------------------------------------
  localparam logic [35:0] POLY       = 36'h8_F6CB_4C53;
  localparam logic [1:0]  TYPE_CTRL  = 2'b01;
  localparam logic [1:0]  TYPE_RPLY  = 2'b10;
  localparam real         CLK_PERIOD = 0.909;

  function automatic logic [35:0] crc_word(logic [35:0] state, logic [255:0] word);
    for (int b = 255; b >= 0; b--) begin
      logic feedback;
      feedback = word[b] ^ state[35];
      state    = {state[34:0], 1'b0} ^ (feedback ? POLY : 36'd0);
    end
    return state;
  endfunction

  function automatic logic [63:0] command(logic [1:0] opcode, logic size, logic [7:0] tag, logic [39:0] address);
    return {8'd0, address, tag, 5'd0, size, opcode};
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and the device
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic phy_clk = 1'b0;
  logic ring_clk = 1'b0;
  real  phy_half = 0.625;

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(phy_half) phy_clk = !phy_clk;
  always #5.0 ring_clk = !ring_clk;

  logic         rst_n = 1'b0;
  logic         phy_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         phy_rx_valid = 1'b0;
  logic [255:0] phy_rx_data = '0;
  logic         sch_rd_valid;
  logic         sch_rd_ready = 1'b1;
  logic [63:0]  sch_rd_cmd;
  logic [15:0]  sch_rd_order;
  logic         sch_wr_valid;
  logic         sch_wr_ready = 1'b1;
  logic [63:0]  sch_wr_cmd;
  logic [7:0]   sch_wr_slot;
  logic [15:0]  sch_wr_order;
  logic         sch_wd_valid;
  logic         sch_wd_ready = 1'b1;
  logic [255:0] sch_wd_data;
  logic         sch_wd_last;
  logic         frm_ack_valid;
  logic [2:0]   frm_ack_count;
  logic         frm_replay_req;
  logic [11:0]  frm_replay_seq;
  logic         frm_link_restart;
  logic         frm_wr_credit;
  logic         frm_cmd_credit;
  logic         frm_proto_err;
  logic [255:0] pt_out_data;
  logic [15:0]  pt_out_side;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [15:0]  scan_out;

  dlrx #(
    .CMD_QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clk              (clk),
    .phy_clk          (phy_clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .phy_rst_n        (phy_rst_n),
    .ring_rst_n       (ring_rst_n),
    .phy_rx_valid     (phy_rx_valid),
    .phy_rx_data      (phy_rx_data),
    .sch_rd_valid     (sch_rd_valid),
    .sch_rd_ready     (sch_rd_ready),
    .sch_rd_cmd       (sch_rd_cmd),
    .sch_rd_order     (sch_rd_order),
    .sch_wr_valid     (sch_wr_valid),
    .sch_wr_ready     (sch_wr_ready),
    .sch_wr_cmd       (sch_wr_cmd),
    .sch_wr_slot      (sch_wr_slot),
    .sch_wr_order     (sch_wr_order),
    .sch_wd_valid     (sch_wd_valid),
    .sch_wd_ready     (sch_wd_ready),
    .sch_wd_data      (sch_wd_data),
    .sch_wd_last      (sch_wd_last),
    .frm_ack_valid    (frm_ack_valid),
    .frm_ack_count    (frm_ack_count),
    .frm_replay_req   (frm_replay_req),
    .frm_replay_seq   (frm_replay_seq),
    .frm_link_restart (frm_link_restart),
    .frm_wr_credit    (frm_wr_credit),
    .frm_cmd_credit   (frm_cmd_credit),
    .frm_proto_err    (frm_proto_err),
    .pt_in_data       ('0),
    .pt_in_side       ('0),
    .pt_out_data      (pt_out_data),
    .pt_out_side      (pt_out_side),
    .ring_in_valid    (1'b0),
    .ring_in_data     ('0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Word driver
  // ---------------------------------------------------------------------------
  logic [255:0] tx_words [$];
  bit           tx_marks [$];
  bit           mark_driven = 0;
  realtime      mark_time = 0.0;
  int           gap_percent = 0;

  always @(negedge phy_clk) begin
    mark_driven <= 1'b0;
    if (tx_words.size() != 0 && ($urandom_range(99) >= gap_percent)) begin
      phy_rx_valid <= 1'b1;
      phy_rx_data  <= tx_words.pop_front();
      mark_driven  <= tx_marks.pop_front();
    end else begin
      phy_rx_valid <= 1'b0;
    end
  end

  always @(posedge phy_clk) begin
    if (phy_rx_valid && mark_driven)
      mark_time = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Host model
  // ---------------------------------------------------------------------------
  logic [35:0] run_crc = '1;
  logic [11:0] host_seq = '0;
  int          numbered_sent = 0;

  task automatic push_word(logic [255:0] word, bit mark = 0);
    tx_words.push_back(word);
    tx_marks.push_back(mark);
  endtask

  task automatic send_data(logic [255:0] word0, logic [255:0] word1);
    run_crc = crc_word(crc_word(run_crc, word0), word1);
    push_word(word0);
    push_word(word1);
    host_seq = host_seq + 1;
  endtask

  task automatic send_control(logic [63:0] cmd0, logic [63:0] cmd1, logic [2:0] runlen,
                              bit corrupt = 0, bit mark = 0, logic [1:0] flit_type = TYPE_CTRL);
    logic [255:0] word0;
    logic [255:0] word1;
    logic [35:0]  crc;
    word0 = {128'd0, cmd1, cmd0};
    word1 = '0;
    word1[239:228] = host_seq;
    word1[242:240] = runlen;
    word1[245:244] = flit_type;
    crc = crc_word(crc_word(run_crc, word0), word1);
    word1[227:192] = crc ^ (corrupt ? 36'h1 : 36'h0);
    push_word(word0);
    push_word(word1, mark);
    run_crc  = '1;
    host_seq = host_seq + 1;
  endtask

  task automatic send_replay(logic [11:0] seq, logic [2:0] runlen);
    logic [255:0] word0;
    logic [255:0] word1;
    word0 = {$urandom, $urandom, $urandom, $urandom, 128'd0};
    word1 = '0;
    word1[239:228] = seq;
    word1[242:240] = runlen;
    word1[245:244] = TYPE_RPLY;
    word1[227:192] = crc_word(crc_word('1, word0), word1);
    push_word(word0);
    push_word(word1);
    run_crc  = '1;
    host_seq = seq;
  endtask

  // a replay flit that the receiver must ignore, outside the run
  task automatic send_stray_replay(logic [11:0] seq, logic [2:0] runlen);
    logic [255:0] word0;
    logic [255:0] word1;
    word0 = '0;
    word1 = '0;
    word1[239:228] = seq;
    word1[242:240] = runlen;
    word1[245:244] = TYPE_RPLY;
    word1[227:192] = crc_word(crc_word('1, word0), word1);
    push_word(word0);
    push_word(word1);
  endtask

  task automatic send_garbage(int count);
    for (int i = 0; i < count; i++)
      push_word({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  logic [63:0]  exp_rd_cmd [$];
  logic [15:0]  exp_rd_order [$];
  logic [63:0]  exp_wr_cmd [$];
  logic [7:0]   exp_wr_slot [$];
  logic [15:0]  exp_wr_order [$];
  logic [255:0] exp_beat [$];
  logic [15:0]  next_order = '0;
  logic [7:0]   next_slot = '0;
  int           entries_expected = 0;

  int errors = 0;
  int rd_seen = 0;
  int wr_seen = 0;
  int beats_seen = 0;
  int acks_total = 0;
  int ack_strobes = 0;
  int replay_reqs = 0;
  int proto_errs = 0;
  int wr_credits = 0;
  int cmd_credits = 0;
  int named_slots = 0;
  int last_ack = 0;
  logic [11:0] last_replay_seq = '0;
  realtime     replay_times [$];

  // a good control flit's commands, in release order
  task automatic expect_commands(logic [63:0] cmd0, logic [63:0] cmd1);
    logic [63:0] cmds [2];
    cmds[0] = cmd0;
    cmds[1] = cmd1;
    if (cmd0[1:0] != 2'b00 || cmd1[1:0] != 2'b00)
      entries_expected++;
    for (int i = 0; i < 2; i++) begin
      if (cmds[i][1:0] == 2'b01) begin
        exp_rd_cmd.push_back(cmds[i]);
        exp_rd_order.push_back(next_order);
        next_order = next_order + 1;
      end else if (cmds[i][1:0] == 2'b10) begin
        exp_wr_cmd.push_back(cmds[i]);
        exp_wr_slot.push_back(next_slot);
        exp_wr_order.push_back(next_order);
        next_order = next_order + 1;
        next_slot  = next_slot + (cmds[i][2] ? 8'd2 : 8'd1);
      end
    end
  endtask

  task automatic expect_beats(logic [255:0] word0, logic [255:0] word1);
    exp_beat.push_back(word0);
    exp_beat.push_back(word1);
  endtask

  bit scoreboard_off = 1'b0;

  always @(posedge clk) begin
    if (!scoreboard_off) begin
      if (sch_rd_valid && sch_rd_ready) begin
        rd_seen++;
        if (exp_rd_cmd.size() == 0) begin
          $display("ERROR %0t: unexpected read %h", $realtime, sch_rd_cmd);
          errors++;
        end else begin
          if (sch_rd_cmd !== exp_rd_cmd[0] || sch_rd_order !== exp_rd_order[0]) begin
            $display("ERROR %0t: read %h order %0d, expected %h order %0d", $realtime,
                     sch_rd_cmd, sch_rd_order, exp_rd_cmd[0], exp_rd_order[0]);
            errors++;
          end
          void'(exp_rd_cmd.pop_front());
          void'(exp_rd_order.pop_front());
        end
      end

      if (sch_wr_valid && sch_wr_ready) begin
        wr_seen++;
        named_slots += sch_wr_cmd[2] ? 2 : 1;
        if (exp_wr_cmd.size() == 0) begin
          $display("ERROR %0t: unexpected write %h", $realtime, sch_wr_cmd);
          errors++;
        end else begin
          if (sch_wr_cmd !== exp_wr_cmd[0] || sch_wr_slot !== exp_wr_slot[0] || sch_wr_order !== exp_wr_order[0]) begin
            $display("ERROR %0t: write %h slot %0d order %0d, expected %h slot %0d order %0d", $realtime,
                     sch_wr_cmd, sch_wr_slot, sch_wr_order, exp_wr_cmd[0], exp_wr_slot[0], exp_wr_order[0]);
            errors++;
          end
          void'(exp_wr_cmd.pop_front());
          void'(exp_wr_slot.pop_front());
          void'(exp_wr_order.pop_front());
        end
      end

      if (sch_wd_valid && sch_wd_ready) begin
        if (beats_seen / 2 >= named_slots) begin
          $display("ERROR %0t: slot %0d presented before its write command", $realtime, beats_seen / 2);
          errors++;
        end
        if (exp_beat.size() == 0) begin
          $display("ERROR %0t: unexpected beat", $realtime);
          errors++;
        end else begin
          if (sch_wd_data !== exp_beat[0] || sch_wd_last !== beats_seen[0]) begin
            $display("ERROR %0t: beat %0d data %h last %b, expected %h", $realtime, beats_seen,
                     sch_wd_data[31:0], sch_wd_last, exp_beat[0][31:0]);
            errors++;
          end
          void'(exp_beat.pop_front());
        end
        beats_seen++;
      end
    end

    if (frm_ack_valid) begin
      acks_total += int'(frm_ack_count);
      ack_strobes++;
      last_ack = int'(frm_ack_count);
    end
    if (frm_replay_req) begin
      replay_reqs++;
      last_replay_seq = frm_replay_seq;
      replay_times.push_back($realtime);
    end
    if (frm_proto_err)
      proto_errs++;
    if (frm_wr_credit)
      wr_credits++;
    if (frm_cmd_credit)
      cmd_credits++;
  end

  // ---------------------------------------------------------------------------
  // Latency
  // ---------------------------------------------------------------------------
  real latency_worst = 0.0;

  task automatic measure_latency(string name, bit write_queue);
    realtime start;
    realtime rise;
    real     cycles;
    wait (mark_time != 0.0);
    start = mark_time;
    if (write_queue)
      @(posedge sch_wr_valid);
    else
      @(posedge sch_rd_valid);
    rise   = $realtime;
    cycles = (rise - start) / CLK_PERIOD;
    if (cycles > latency_worst)
      latency_worst = cycles;
    $display("LATENCY %s: %0.2f clk cycles from the sampling phy_clk edge", name, cycles);
    if (cycles > 12.0) begin
      $display("ERROR: release latency over 12 cycles");
      errors++;
    end
    mark_time = 0.0;
  endtask

  task automatic wait_idle(int cycles = 60);
    wait (tx_words.size() == 0);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $realtime, message);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Restart guard
  // ---------------------------------------------------------------------------
  // Words are dated by the clk edge that opens their cycle in the word
  // register, counted from the edge at which the core reset's release takes
  // effect. The restart replay flit may be taken only when its word 0 is
  // dated GUARD_CYCLES or later.
  localparam int GUARD_CYCLES = 512;

  int edges = 0;
  int release_edge = 0;
  bit released = 1'b0;
  int arrivals [$];
  int restart_accepts = 0;
  int restart_word0 = -1;

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    if (dut.rst_sync_n !== 1'b1) begin
      released = 1'b0;
      arrivals.delete();
    end else begin
      if (!released) begin
        released     = 1'b1;
        release_edge = edges;
      end
      if (dut.word_valid === 1'b1)
        arrivals.push_back(edges - release_edge);
      if (dut.u_replay.accept === 1'b1 && dut.u_replay.restart_q === 1'b1) begin
        restart_accepts++;
        restart_word0 = -1;
        for (int i = 1; i < arrivals.size(); i++)
          if (arrivals[i] == edges - release_edge - 2)
            restart_word0 = arrivals[i - 1];
        if (restart_word0 < GUARD_CYCLES) begin
          $display("ERROR %0t: restart replay flit taken with word 0 dated %0d", $realtime, restart_word0);
          errors++;
        end
      end
      if (arrivals.size() > 64)
        void'(arrivals.pop_front());
    end
  end

  // The host sends the restart replay flit on frm_link_restart and again
  // every 100 cycles while it stays high.
  task automatic restart_link();
    int sent;
    int accepts_before;
    accepts_before = restart_accepts;
    sent = 0;
    while (frm_link_restart === 1'b1 && sent < 20) begin
      send_replay(12'd0, 3'd0);
      sent++;
      wait (tx_words.size() == 0);
      repeat (100) @(posedge clk);
    end
    check(frm_link_restart === 1'b0, "link restart not ended by the restart replay flit");
    check(restart_accepts == accepts_before + 1, "restart replay flit not seen by the guard monitor");
    $display("INFO link restart ended after %0d restart replay flits, word 0 dated %0d", sent, restart_word0);
  endtask

  task automatic pulse_core_reset();
    @(negedge clk);
    rst_n    = 1'b0;
    in_reset = 1'b1;
    repeat (10) @(posedge clk);
    tx_words.delete();
    tx_marks.delete();
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    in_reset = 1'b0;
    wait (released);
    run_crc  = '1;
    host_seq = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  logic [255:0] d [8];
  logic [63:0]  rd_a;
  logic [63:0]  rd_b;
  logic [63:0]  wr_64;
  logic [63:0]  wr_128;
  int           flits_sent;
  realtime      burst_start;
  realtime      burst_end;

  initial begin
    int phy_period_ps;
    if ($value$plusargs("phy_period_ps=%d", phy_period_ps))
      phy_half = phy_period_ps / 2000.0;
    void'($value$plusargs("gap_percent=%d", gap_percent));

    repeat (10) @(posedge ring_clk);
    rst_n      = 1'b1;
    phy_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(frm_link_restart === 1'b1, "link restart not requested after reset");

    // -------------------------------------------------------------------------
    // Link restart: boundary search over garbage, replay flit with number 0
    // -------------------------------------------------------------------------
    send_garbage(3);
    restart_link();
    check(replay_reqs == 0, "replay request during link restart");

    // -------------------------------------------------------------------------
    // Reads and writes with their data
    // -------------------------------------------------------------------------
    for (int i = 0; i < 8; i++)
      d[i] = random_word();
    rd_a   = command(2'b01, 1'b0, 8'h11, 40'h00_0000_0100);
    wr_64  = command(2'b10, 1'b0, 8'h12, 40'h00_0000_0200);
    wr_128 = command(2'b10, 1'b1, 8'h13, 40'h00_0000_0300);
    rd_b   = command(2'b01, 1'b1, 8'h14, 40'h00_0000_0400);

    send_control(rd_a, wr_64, 3'd1);
    expect_commands(rd_a, wr_64);
    send_data(d[0], d[1]);
    expect_beats(d[0], d[1]);
    send_control(wr_128, '0, 3'd2);
    expect_commands(wr_128, '0);
    send_data(d[2], d[3]);
    send_data(d[4], d[5]);
    expect_beats(d[2], d[3]);
    expect_beats(d[4], d[5]);
    send_control(rd_b, rd_a, 3'd0);
    expect_commands(rd_b, rd_a);
    wait_idle();
    check(ack_strobes == 3 && acks_total == 6, "acks of the first three runs");
    check(rd_seen == 3 && wr_seen == 2 && beats_seen == 6, "first traffic not all released");
    $display("INFO phase 1: reads %0d writes %0d beats %0d acks %0d", rd_seen, wr_seen, beats_seen, acks_total);

    // -------------------------------------------------------------------------
    // CRC error on the flit closing a write run, repeat after the timeout,
    // then replay from inside the run
    // -------------------------------------------------------------------------
    begin
      logic [11:0] replay_from;
      logic [11:0] c4_seq;
      send_control(wr_64, '0, 3'd1);
      expect_commands(wr_64, '0);
      replay_from = host_seq;
      send_data(d[6], d[7]);
      expect_beats(d[6], d[7]);
      c4_seq = host_seq;
      send_control(rd_a, '0, 3'd0, 1'b1);
      send_garbage(5);
      wait (replay_reqs == 1);
      check(last_replay_seq == replay_from, "replay sequence number");
      wait (replay_reqs == 2);
      $display("INFO replay request repeated after %0.1f cycles",
               (replay_times[1] - replay_times[0]) / CLK_PERIOD);
      check((replay_times[1] - replay_times[0]) / CLK_PERIOD > 511.5 &&
            (replay_times[1] - replay_times[0]) / CLK_PERIOD < 512.5, "replay repeat interval");
      send_garbage(1);
      send_replay(replay_from, 3'd1);
      send_data(d[6], d[7]);
      check(host_seq == c4_seq, "host numbering after replay");
      send_control(rd_a, '0, 3'd0);
      expect_commands(rd_a, '0);
      wait_idle();
      check(exp_rd_cmd.size() == 0 && exp_wr_cmd.size() == 0 && exp_beat.size() == 0,
            "replayed run not released exactly once");
      $display("INFO phase 2: reads %0d writes %0d beats %0d acks %0d replay requests %0d",
               rd_seen, wr_seen, beats_seen, acks_total, replay_reqs);
    end

    // -------------------------------------------------------------------------
    // Malformed flit: run length differs from its write slots
    // -------------------------------------------------------------------------
    begin
      int credits_before;
      credits_before = wr_credits;
      send_control(rd_a, '0, 3'd1);
      send_data(random_word(), random_word());
      send_control(rd_b, '0, 3'd0);
      expect_commands(rd_b, '0);
      wait_idle();
      check(proto_errs == 1, "protocol error strobe");
      check(last_ack == 2, "ack after the malformed flit");
      check(wr_credits == credits_before + 1, "write credit of the dropped data flit");
      entries_expected++;
    end

    // -------------------------------------------------------------------------
    // Release latency, queues empty and ready high
    // -------------------------------------------------------------------------
    for (int i = 0; i < 4; i++) begin
      repeat ($urandom_range(5)) @(posedge clk);
      send_control(rd_b, '0, 3'd0, 1'b0, 1'b1);
      expect_commands(rd_b, '0);
      measure_latency("read", 1'b0);
      wait_idle(30);
    end
    send_control(wr_64, '0, 3'd1, 1'b0, 1'b1);
    expect_commands(wr_64, '0);
    measure_latency("write", 1'b1);
    send_data(d[0], d[1]);
    expect_beats(d[0], d[1]);
    wait_idle(30);
    begin
      realtime start;
      logic [15:0] first_order;
      send_control(rd_a, rd_b, 3'd0, 1'b0, 1'b1);
      expect_commands(rd_a, rd_b);
      wait (mark_time != 0.0);
      start = mark_time;
      @(posedge sch_rd_valid);
      first_order = sch_rd_order;
      do begin
        @(posedge clk);
        #0.01;
      end while (!(sch_rd_valid && sch_rd_order == first_order + 16'd1));
      $display("LATENCY second command: %0.2f clk cycles", ($realtime - 0.01 - start) / CLK_PERIOD);
      if (($realtime - 0.01 - start) / CLK_PERIOD > 12.0) begin
        $display("ERROR: second command over 12 cycles");
        errors++;
      end
      mark_time = 0.0;
    end
    wait_idle();

    // -------------------------------------------------------------------------
    // Sustained traffic, with scheduler backpressure in the second half
    // -------------------------------------------------------------------------
    flits_sent = 0;
    burst_start = $realtime;
    for (int f = 0; f < 120; f++) begin
      if (f % 3 == 2) begin
        logic [63:0] w;
        logic [255:0] a, b;
        w = command(2'b10, 1'b0, 8'(f), 40'(f * 64));
        send_control(w, command(2'b01, 1'b0, 8'(f + 1), 40'(f)), 3'd1);
        expect_commands(w, command(2'b01, 1'b0, 8'(f + 1), 40'(f)));
        a = random_word();
        b = random_word();
        send_data(a, b);
        expect_beats(a, b);
        flits_sent += 2;
      end else begin
        send_control(command(2'b01, 1'b0, 8'(f), 40'(f)), command(2'b01, 1'b1, 8'(f), 40'(f + 7)), 3'd0);
        expect_commands(command(2'b01, 1'b0, 8'(f), 40'(f)), command(2'b01, 1'b1, 8'(f), 40'(f + 7)));
        flits_sent += 1;
      end
    end
    wait (tx_words.size() == 0);
    burst_end = $realtime;
    fork
      begin
        repeat (400) begin
          @(negedge clk);
          sch_rd_ready = $urandom_range(3) != 0;
          sch_wr_ready = $urandom_range(3) != 0;
          sch_wd_ready = $urandom_range(3) != 0;
        end
        sch_rd_ready = 1'b1;
        sch_wr_ready = 1'b1;
        sch_wd_ready = 1'b1;
      end
      begin
        for (int f = 0; f < 60; f++) begin
          if (f % 2 == 0) begin
            logic [63:0] w;
            logic [255:0] a, b, c, e;
            w = command(2'b10, 1'b1, 8'(f), 40'(f * 128));
            send_control(w, '0, 3'd2);
            expect_commands(w, '0);
            a = random_word(); b = random_word(); c = random_word(); e = random_word();
            send_data(a, b);
            send_data(c, e);
            expect_beats(a, b);
            expect_beats(c, e);
          end else begin
            send_control(command(2'b01, 1'b0, 8'(f), 40'(f)), '0, 3'd0);
            expect_commands(command(2'b01, 1'b0, 8'(f), 40'(f)), '0);
          end
        end
      end
    join
    wait_idle(400);
    $display("INFO sustained: %0d flits in %0.1f cycles of sending", flits_sent,
             (burst_end - burst_start) / CLK_PERIOD);

    // -------------------------------------------------------------------------
    // Backlogs: write data held, then read queue held, then drained
    // -------------------------------------------------------------------------
    begin
      int      beats_before;
      int      reads_before;
      realtime start;
      @(negedge clk);
      sch_wd_ready = 1'b0;
      for (int f = 0; f < 10; f++) begin
        logic [63:0]  w0;
        logic [63:0]  w1;
        logic [255:0] words [8];
        w0 = command(2'b10, 1'b1, 8'(f), 40'(f * 256));
        w1 = command(2'b10, 1'b1, 8'(f + 100), 40'(f * 256 + 2));
        send_control(w0, w1, 3'd4);
        expect_commands(w0, w1);
        for (int i = 0; i < 8; i++)
          words[i] = random_word();
        for (int i = 0; i < 8; i += 2) begin
          send_data(words[i], words[i + 1]);
          expect_beats(words[i], words[i + 1]);
        end
      end
      send_control(rd_a, '0, 3'd0);
      expect_commands(rd_a, '0);
      wait_idle(60);
      beats_before = beats_seen;
      @(negedge clk);
      sch_wd_ready = 1'b1;
      start = $realtime;
      wait (beats_seen == beats_before + 80);
      $display("INFO write data drain: 80 beats in %0.1f cycles", ($realtime - start) / CLK_PERIOD);
      check(($realtime - start) / CLK_PERIOD < 84.0, "write data drain slower than one beat per cycle");

      @(negedge clk);
      sch_rd_ready = 1'b0;
      for (int f = 0; f < 40; f++) begin
        send_control(command(2'b01, 1'b0, 8'(f), 40'(f)), command(2'b01, 1'b1, 8'(f), 40'(f + 3)), 3'd0);
        expect_commands(command(2'b01, 1'b0, 8'(f), 40'(f)), command(2'b01, 1'b1, 8'(f), 40'(f + 3)));
      end
      wait_idle(60);
      reads_before = rd_seen;
      @(negedge clk);
      sch_rd_ready = 1'b1;
      start = $realtime;
      for (int f = 0; f < 20; f++) begin
        send_control(command(2'b01, 1'b0, 8'(f), 40'(f + 9)), '0, 3'd0);
        expect_commands(command(2'b01, 1'b0, 8'(f), 40'(f + 9)), '0);
      end
      wait (rd_seen == reads_before + 80);
      $display("INFO staging backlog drain: 80 reads in %0.1f cycles, new flits arriving",
               ($realtime - start) / CLK_PERIOD);
      wait_idle();
    end

    // -------------------------------------------------------------------------
    // Replay flit accepted while none is awaited, and a stray replay flit
    // -------------------------------------------------------------------------
    $display("INFO %0t: %s", $realtime, "Replay flit accepted while none is awaited, and a stray replay flit");
    begin
      int requests_before;
      int acks_before;
      requests_before = replay_reqs;
      send_control(wr_64, '0, 3'd1);
      expect_commands(wr_64, '0);
      send_data(random_word(), random_word());
      send_replay(host_seq - 12'd1, 3'd1);
      send_data(d[2], d[3]);
      expect_beats(d[2], d[3]);
      send_control(rd_a, '0, 3'd0);
      expect_commands(rd_a, '0);
      send_stray_replay(host_seq + 12'd5, 3'd2);
      send_control(rd_b, '0, 3'd0);
      expect_commands(rd_b, '0);
      send_stray_replay(host_seq, 3'd7);
      send_control(rd_a, '0, 3'd0);
      expect_commands(rd_a, '0);
      wait_idle();
      check(replay_reqs == requests_before, "replay request without a failed run");
      check(exp_rd_cmd.size() == 0 && exp_beat.size() == 0, "traffic around replay flits");
    end

    // -------------------------------------------------------------------------
    // Sequence gap
    // -------------------------------------------------------------------------
    $display("INFO %0t: %s", $realtime, "Sequence gap");
    begin
      logic [11:0] good_next;
      good_next = host_seq;
      host_seq  = host_seq + 12'd1;
      send_control(rd_b, '0, 3'd0);
      send_control(rd_a, '0, 3'd0);
      wait (replay_reqs == 3);
      check(last_replay_seq == good_next, "replay number after a sequence gap");
      send_replay(good_next, 3'd0);
      send_control(rd_b, '0, 3'd0);
      expect_commands(rd_b, '0);
      send_control(rd_a, '0, 3'd0);
      expect_commands(rd_a, '0);
      wait_idle();
      check(exp_rd_cmd.size() == 0, "traffic after a sequence gap");
    end

    // -------------------------------------------------------------------------
    // PHY reset alone in the middle of a write run
    // -------------------------------------------------------------------------
    $display("INFO %0t: %s", $realtime, "PHY reset alone in the middle of a write run");
    begin
      logic [11:0] good_next;
      send_control(wr_128, '0, 3'd2);
      expect_commands(wr_128, '0);
      good_next = host_seq;
      send_data(d[4], d[5]);
      wait (tx_words.size() == 0);
      repeat (3) @(posedge clk);
      phy_rst_n = 1'b0;
      repeat (4) @(posedge phy_clk);
      phy_rst_n = 1'b1;
      wait (replay_reqs == 4);
      check(last_replay_seq == good_next, "replay number after a PHY reset");
      repeat (20) @(posedge clk);
      send_garbage(1);
      send_replay(good_next, 3'd2);
      send_data(d[4], d[5]);
      send_data(d[6], d[7]);
      expect_beats(d[4], d[5]);
      expect_beats(d[6], d[7]);
      send_control(rd_a, '0, 3'd0);
      expect_commands(rd_a, '0);
      wait_idle();
      check(exp_rd_cmd.size() == 0 && exp_beat.size() == 0, "traffic after a PHY reset");
    end

    // -------------------------------------------------------------------------
    // Overrun: a data flit beyond the 256 slots
    // -------------------------------------------------------------------------
    $display("INFO %0t: %s", $realtime, "Overrun: a data flit beyond the 256 slots");
    begin
      logic [11:0]  good_next;
      logic [255:0] a;
      logic [255:0] b;
      int           beats_before;
      wait_idle();
      beats_before = beats_seen;
      @(negedge clk);
      sch_wd_ready = 1'b0;
      for (int f = 0; f < 64; f++) begin
        logic [63:0] w0;
        logic [63:0] w1;
        w0 = command(2'b10, 1'b1, 8'(f), 40'(f * 4));
        w1 = command(2'b10, 1'b1, 8'(f), 40'(f * 4 + 2));
        send_control(w0, w1, 3'd4);
        expect_commands(w0, w1);
        for (int i = 0; i < 4; i++) begin
          a = random_word();
          b = random_word();
          send_data(a, b);
          expect_beats(a, b);
        end
      end
      send_control(wr_64, '0, 3'd1);
      expect_commands(wr_64, '0);
      good_next = host_seq;
      a = random_word();
      b = random_word();
      send_data(a, b);
      send_control(rd_b, '0, 3'd0);
      wait (replay_reqs == 5);
      check(last_replay_seq == good_next, "replay number after an overrun");
      wait_idle(20);
      @(negedge clk);
      sch_wd_ready = 1'b1;
      wait (beats_seen >= beats_before + 8);
      send_replay(good_next, 3'd1);
      send_data(a, b);
      expect_beats(a, b);
      send_control(rd_b, '0, 3'd0);
      expect_commands(rd_b, '0);
      wait_idle(700);
      check(exp_rd_cmd.size() == 0 && exp_wr_cmd.size() == 0 && exp_beat.size() == 0,
            "traffic after an overrun");
    end

    // -------------------------------------------------------------------------
    // Replay flit in place of a data flit, every slot full
    // -------------------------------------------------------------------------
    $display("INFO %0t: %s", $realtime, "Replay flit in place of a data flit, every slot full");
    begin
      logic [11:0]  good_next;
      logic [255:0] a;
      logic [255:0] b;
      int           beats_before;
      int           requests_before;
      int           overruns_before;
      wait_idle();
      beats_before    = beats_seen;
      requests_before = replay_reqs;
      overruns_before = int'(dut.u_regs.counter[4]);
      @(negedge clk);
      sch_wd_ready = 1'b0;
      for (int f = 0; f < 64; f++) begin
        logic [63:0] w0;
        logic [63:0] w1;
        w0 = command(2'b10, 1'b1, 8'(f), 40'(f * 4 + 1));
        w1 = command(2'b10, 1'b1, 8'(f), 40'(f * 4 + 3));
        send_control(w0, w1, 3'd4);
        expect_commands(w0, w1);
        for (int i = 0; i < 4; i++) begin
          a = random_word();
          b = random_word();
          send_data(a, b);
          expect_beats(a, b);
        end
      end
      send_control(wr_64, '0, 3'd1);
      expect_commands(wr_64, '0);
      good_next = host_seq;
      send_replay(good_next, 3'd1);
      wait_idle(40);
      check(int'(dut.u_regs.counter[4]) == overruns_before, "replay flit counted as an overrun");
      check(dut.u_replay.discarding_q === 1'b0 && dut.u_replay.expected_q == good_next,
            "replay flit in a data position not taken");
      @(negedge clk);
      sch_wd_ready = 1'b1;
      wait (beats_seen >= beats_before + 8);
      a = random_word();
      b = random_word();
      send_data(a, b);
      expect_beats(a, b);
      send_control(rd_b, '0, 3'd0);
      expect_commands(rd_b, '0);
      wait_idle(700);
      check(replay_reqs == requests_before, "replay request around a replay flit in a data position");
      check(last_ack == 2, "ack after the replayed data flit");
      check(int'(dut.u_regs.counter[4]) == overruns_before, "overrun counted after a replay flit");
      check(exp_rd_cmd.size() == 0 && exp_wr_cmd.size() == 0 && exp_beat.size() == 0,
            "traffic around a replay flit with every slot full");
    end

    // -------------------------------------------------------------------------
    // Replay flit in place of the second data flit of a run
    // -------------------------------------------------------------------------
    $display("INFO %0t: %s", $realtime, "Replay flit in place of the second data flit of a run");
    begin
      logic [11:0] good_next;
      int          requests_before;
      requests_before = replay_reqs;
      send_control(wr_128, '0, 3'd2);
      expect_commands(wr_128, '0);
      good_next = host_seq;
      send_data(d[0], d[1]);
      send_replay(good_next, 3'd2);
      send_data(d[0], d[1]);
      send_data(d[2], d[3]);
      expect_beats(d[0], d[1]);
      expect_beats(d[2], d[3]);
      send_control(rd_a, '0, 3'd0);
      expect_commands(rd_a, '0);
      wait_idle();
      check(replay_reqs == requests_before, "replay request around a replay flit in a data position");
      check(last_ack == 3, "ack of the run restarted by the replay flit");
      check(exp_rd_cmd.size() == 0 && exp_wr_cmd.size() == 0 && exp_beat.size() == 0,
            "traffic around a replay flit in a data position");
    end

    // -------------------------------------------------------------------------
    // Replay flit twice where a control flit is due, after an empty run
    // -------------------------------------------------------------------------
    $display("INFO %0t: %s", $realtime, "Replay flit twice where a control flit is due");
    begin
      int acks_before;
      int protos_before;
      int requests_before;
      send_control(rd_a, '0, 3'd0);
      expect_commands(rd_a, '0);
      wait_idle();
      acks_before     = ack_strobes;
      protos_before   = proto_errs;
      requests_before = replay_reqs;
      send_replay(host_seq, 3'd0);
      send_replay(host_seq, 3'd0);
      wait_idle();
      check(ack_strobes == acks_before, "replay flit acknowledged");
      send_control(rd_b, '0, 3'd0);
      expect_commands(rd_b, '0);
      wait_idle();
      check(ack_strobes == acks_before + 1 && last_ack == 1, "control flit after two replay flits");
      check(proto_errs == protos_before, "replay flit taken as a malformed control flit");
      check(replay_reqs == requests_before, "replay request around two replay flits");
      check(exp_rd_cmd.size() == 0, "traffic around two replay flits");
    end

    // -------------------------------------------------------------------------
    // Type 2'b10 closing a run, failing its own CRC: a control flit
    // -------------------------------------------------------------------------
    $display("INFO %0t: %s", $realtime, "Type 2'b10 closing a run, failing its own CRC");
    begin
      int protos_before;
      protos_before = proto_errs;
      send_control(wr_64, '0, 3'd1);
      expect_commands(wr_64, '0);
      send_data(d[4], d[5]);
      expect_beats(d[4], d[5]);
      send_control(rd_b, '0, 3'd0, 1'b0, 1'b0, TYPE_RPLY);
      expect_commands(rd_b, '0);
      send_control(rd_a, '0, 3'd0);
      expect_commands(rd_a, '0);
      wait_idle();
      check(proto_errs == protos_before, "type 2'b10 control flit taken as malformed");
      check(exp_rd_cmd.size() == 0 && exp_wr_cmd.size() == 0 && exp_beat.size() == 0,
            "traffic around a type 2'b10 control flit");
    end

    // -------------------------------------------------------------------------
    // Accounting before the core reset
    // -------------------------------------------------------------------------
    check(exp_rd_cmd.size() == 0, "reads left over");
    check(exp_wr_cmd.size() == 0, "writes left over");
    check(exp_beat.size() == 0, "beats left over");
    check(wr_credits == beats_seen / 2 + 1, "write credits");
    check(cmd_credits == entries_expected, "command credits");
    check(acks_total == int'(host_seq), "every numbered flit acknowledged once");
    $display("SUMMARY reads %0d writes %0d beats %0d acks %0d (numbered %0d) replay requests %0d",
             rd_seen, wr_seen, beats_seen, acks_total, host_seq, replay_reqs);
    $display("SUMMARY credits write %0d command %0d, worst latency %0.2f cycles",
             wr_credits, cmd_credits, latency_worst);

    // -------------------------------------------------------------------------
    // Replay flit with another number where a data flit is due
    // -------------------------------------------------------------------------
    // The flit after it closes the run with one data flit, so the write names
    // a slot that stays empty. This case therefore comes after the accounting.
    $display("INFO %0t: %s", $realtime, "Replay flit with another number where a data flit is due");
    begin
      int requests_before;
      requests_before = replay_reqs;
      send_control(wr_128, '0, 3'd2);
      expect_commands(wr_128, '0);
      send_data(d[0], d[1]);
      expect_beats(d[0], d[1]);
      send_stray_replay(host_seq + 12'd5, 3'd0);
      send_control('0, '0, 3'd0);
      send_control(wr_64, '0, 3'd1);
      expect_commands(wr_64, '0);
      send_data(d[2], d[3]);
      expect_beats(d[2], d[3]);
      send_control(rd_a, '0, 3'd0);
      expect_commands(rd_a, '0);
      wait_idle();
      check(replay_reqs == requests_before, "replay request around a stray replay flit in a data position");
      check(exp_rd_cmd.size() == 0 && exp_wr_cmd.size() == 0 && exp_beat.size() == 0,
            "traffic around a stray replay flit in a data position");
    end

    // -------------------------------------------------------------------------
    // Core reset in the middle of traffic
    // -------------------------------------------------------------------------
    $display("INFO %0t: %s", $realtime, "Core reset in the middle of traffic");
    @(negedge clk);
    scoreboard_off = 1'b1;
    sch_rd_ready = 1'b0;
    sch_wr_ready = 1'b0;
    for (int f = 0; f < 30; f++) begin
      send_control(rd_a, wr_64, 3'd1);
      send_data(random_word(), random_word());
    end
    repeat (150) @(posedge clk);
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (20) @(posedge clk);
    tx_words.delete();
    tx_marks.delete();
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    in_reset = 1'b0;
    exp_rd_cmd.delete();
    exp_rd_order.delete();
    exp_wr_cmd.delete();
    exp_wr_slot.delete();
    exp_wr_order.delete();
    exp_beat.delete();
    next_order  = '0;
    next_slot   = '0;
    named_slots = 0;
    beats_seen  = 0;
    @(negedge clk);
    scoreboard_off = 1'b0;
    sch_rd_ready   = 1'b1;
    sch_wr_ready   = 1'b1;
    repeat (5) @(posedge clk);
    check(frm_link_restart === 1'b1, "link restart after a core reset");

    // replay flit 0 and a read of the old session still on the link
    begin
      int acks_before;
      acks_before = ack_strobes;
      run_crc  = '1;
      host_seq = '0;
      send_replay(12'd0, 3'd0);
      send_control(rd_a, '0, 3'd0);
      wait_idle(200);
      check(frm_link_restart === 1'b1, "old replay flit ended the link restart");
      check(ack_strobes == acks_before, "old control flit acknowledged after a core reset");
    end

    send_garbage(2);
    restart_link();
    send_control(rd_b, wr_128, 3'd2);
    expect_commands(rd_b, wr_128);
    send_data(d[0], d[1]);
    send_data(d[2], d[3]);
    expect_beats(d[0], d[1]);
    expect_beats(d[2], d[3]);
    send_control(rd_a, '0, 3'd0);
    expect_commands(rd_a, '0);
    wait_idle();
    check(frm_link_restart === 1'b0, "link restart not cleared after the core reset");
    check(exp_rd_cmd.size() == 0 && exp_wr_cmd.size() == 0 && exp_beat.size() == 0,
          "traffic after a core reset");

    // -------------------------------------------------------------------------
    // Restart replay flit around the end of the guard
    // -------------------------------------------------------------------------
    // Each step resets the core and sends one restart replay flit a quarter
    // nanosecond later than the step before.
    $display("INFO %0t: %s", $realtime, "Restart replay flit around the end of the guard");
    begin
      int early_seen;
      int late_seen;
      int word0;
      bit taken;
      early_seen = 0;
      late_seen  = 0;
      for (int step = 0; step < 48; step++) begin
        pulse_core_reset();
        repeat (GUARD_CYCLES - 10) @(posedge clk);
        repeat (step) #0.25;
        send_replay(12'd0, 3'd0);
        wait (tx_words.size() == 0);
        repeat (30) @(posedge clk);
        word0 = (arrivals.size() != 0) ? arrivals[0] : -1;
        taken = frm_link_restart === 1'b0;
        if (word0 < GUARD_CYCLES) early_seen++;
        else late_seen++;
        check(taken == (word0 >= GUARD_CYCLES),
              $sformatf("restart replay flit with word 0 dated %0d, taken %0b", word0, taken));
      end
      $display("INFO guard sweep: %0d flits before the end of the guard, %0d after", early_seen, late_seen);
      check(early_seen > 0 && late_seen > 0, "guard sweep did not straddle the end of the guard");
    end

    if (errors == 0)
      $display("PASS core_smoke_tb");
    else
      $display("FAIL core_smoke_tb: %0d errors", errors);
    $finish;
  end

  // nothing toward the scheduler or framer completes during a core reset
  bit in_reset = 1'b0;

  always @(posedge clk) begin
    if (in_reset && (sch_rd_valid || sch_wr_valid || sch_wd_valid || frm_ack_valid || frm_replay_req ||
                     frm_wr_credit || frm_cmd_credit || frm_proto_err)) begin
      $display("ERROR %0t: transfer or strobe during the core reset", $realtime);
      errors++;
    end
  end

  initial begin
    #400000;
    $display("FAIL core_smoke_tb: timeout");
    $finish;
  end

endmodule
