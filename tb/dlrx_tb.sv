// ===========================================================================
// dlrx_tb.sv    self-checking testbench of the dlrx receiver
// ===========================================================================
`timescale 1ns/1ps

module dlrx_tb;

  import dlrx_ref_pkg::*;

  // =========================================================================
  // Run options and clocks
  // =========================================================================
  string  test_name   = "workload";
  real    clk_period  = 0.909;
  real    phy_period  = 1.25;
  real    ring_period = 10.0;
  real    clk_start   = 0.317;
  real    phy_start   = 0.583;
  real    ring_start  = 2.771;
  real    phy_shift   = 0.0;
  real    watchdog_ns = 60000.0;
  bit     clocks_on   = 1'b0;
  bit     finished    = 1'b0;
  int     errors      = 0;

  logic   clk      = 1'b0;
  logic   phy_clk  = 1'b0;
  logic   ring_clk = 1'b0;

  function automatic real ps(real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  initial begin : core_clock
    real high;
    wait (clocks_on);
    #(clk_start);
    forever begin
      high = ps(clk_period / 2.0);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(ps(clk_period - high));
    end
  end

  // A phase step is taken by stretching one low phase of phy_clk.
  initial begin : phy_clock
    real high;
    real shift;
    wait (clocks_on);
    #(phy_start);
    forever begin
      high  = ps(phy_period / 2.0);
      shift = phy_shift;
      phy_shift = 0.0;
      phy_clk = 1'b1;
      #(high);
      phy_clk = 1'b0;
      #(ps(phy_period - high + shift));
    end
  end

  initial begin : ring_clock
    wait (clocks_on);
    #(ring_start);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // =========================================================================
  // Design under test
  // =========================================================================
  logic          rst_n        = 1'b1;
  logic          phy_rst_n    = 1'b1;
  logic          ring_rst_n   = 1'b1;

  // Reset ports are written by module processes, never from a class task.
  // Written from a class task, a port that reaches an asynchronous clear
  // through a zero-delay gate clears its flop only at the next clock edge in
  // the sign-off's simulator (tests/cases/reset_drive).
  logic          rst_n_request      = 1'b1;
  logic          phy_rst_n_request  = 1'b1;
  logic          ring_rst_n_request = 1'b1;

  initial forever begin
    @(rst_n_request);
    rst_n = rst_n_request;
  end

  initial forever begin
    @(phy_rst_n_request);
    phy_rst_n = phy_rst_n_request;
  end

  initial forever begin
    @(ring_rst_n_request);
    ring_rst_n = ring_rst_n_request;
  end

  logic          phy_rx_valid = 1'b0;
  logic [255:0]  phy_rx_data  = '0;

  logic          sch_rd_valid;
  logic          sch_rd_ready = 1'b0;
  logic [63:0]   sch_rd_cmd;
  logic [15:0]   sch_rd_order;
  logic          sch_wr_valid;
  logic          sch_wr_ready = 1'b0;
  logic [63:0]   sch_wr_cmd;
  logic [7:0]    sch_wr_slot;
  logic [15:0]   sch_wr_order;
  logic          sch_wd_valid;
  logic          sch_wd_ready = 1'b0;
  logic [255:0]  sch_wd_data;
  logic          sch_wd_last;

  logic          frm_ack_valid;
  logic [2:0]    frm_ack_count;
  logic          frm_replay_req;
  logic [11:0]   frm_replay_seq;
  logic          frm_link_restart;
  logic          frm_wr_credit;
  logic          frm_cmd_credit;
  logic          frm_proto_err;

  logic [255:0]  pt_in_data   = '0;
  logic [15:0]   pt_in_side   = '0;
  logic [255:0]  pt_out_data;
  logic [15:0]   pt_out_side;

  logic          ring_in_valid = 1'b0;
  logic [63:0]   ring_in_data  = '0;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;

  logic          scan_en        = 1'b0;
  logic          scan_mode      = 1'b0;
  logic          scan_mode_next = 1'b0;
  logic [15:0]   scan_in        = '0;
  logic [15:0]   scan_out;

  // scan_mode is driven from a clocked process. Written straight from the
  // test sequence, Verilator leaves a netlist gate fed only by scan_mode and
  // phy_rst_n at its start-up value.
  always @(posedge clk) scan_mode <= scan_mode_next;

  dlrx dut (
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
    .pt_in_data       (pt_in_data),
    .pt_in_side       (pt_in_side),
    .pt_out_data      (pt_out_data),
    .pt_out_side      (pt_out_side),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // =========================================================================
  // Reporting
  // =========================================================================
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)       $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (errors == 41)  $display("ERROR further errors are not printed");
  endfunction

  function automatic void info(string message);
    $display("INFO %0.3f ns: %s", $realtime, message);
  endfunction

  // =========================================================================
  // Reset bookkeeping
  // =========================================================================
  dlrx_model   model;

  int unsigned cycle        = 0;
  int          core_up      = 0;
  bit          core_ready   = 1'b0;
  bit          core_acted   = 1'b0;
  bit          phy_acted    = 1'b0;
  bit          ring_acted   = 1'b0;
  bit          restart_due  = 1'b0;
  realtime     core_rise    = -1000.0;
  realtime     core_fall    = -1000.0;
  realtime     ring_fall    = -1000.0;
  realtime     phy_rise     = -1000.0;
  int          core_resets  = 0;
  int          phy_resets   = 0;
  int          ring_resets  = 0;

  // Words that reach the FIFO this close to a reset release may or may not be
  // taken, so the model is not fed them. The host never sends a replay flit
  // in that window.
  function automatic bit feed_ok();
    return rst_n === 1'b1 && phy_rst_n === 1'b1
        && $realtime - core_rise > 5.0 && $realtime - phy_rise > 5.0;
  endfunction

  // Resets are driven through these so that a check at a clock edge in the
  // same time step knows the reset has only just fallen.
  // Each returns once the port has taken the value, in the same time step.
  task automatic drive_rst_n(logic value);
    if (value === 1'b0) core_fall = $realtime;
    rst_n_request = value;
    wait (rst_n === value);
  endtask

  task automatic drive_phy_rst_n(logic value);
    phy_rst_n_request = value;
    wait (phy_rst_n === value);
  endtask

  task automatic drive_ring_rst_n(logic value);
    if (value === 1'b0) ring_fall = $realtime;
    ring_rst_n_request = value;
    wait (ring_rst_n === value);
  endtask

  function automatic bit replay_allowed();
    return phy_rst_n === 1'b1 && $realtime - phy_rise > 6.0;
  endfunction

  // =========================================================================
  // Host transmitter
  // =========================================================================
  typedef enum int {
    FAULT_FLIP    = 0,
    FAULT_SEQ     = 1,
    FAULT_DROP    = 2,
    FAULT_LOSE_W0 = 3,
    FAULT_LOSE_W1 = 4,
    FAULT_EXTRA   = 5
  } fault_e;

  typedef struct {
    int     at;
    fault_e kind;
    int     arg;
  } fault_t;

  typedef enum int {
    REPLAY_BAD_CRC    = 0,
    REPLAY_LONG_RUN   = 1,
    REPLAY_WRONG_SEQ  = 2
  } replay_fault_e;

  typedef struct {
    replay_fault_e kind;
    bit            follow;
  } replay_fault_t;

  typedef enum int {
    END_CRC    = 0,
    END_GAP    = 1,
    END_REPLAY = 2
  } run_end_e;

  // Sent flits are kept by index until acknowledged; the low 12 bits of an
  // index are the sequence number. A full window and the run built behind it
  // exceed 4096 flits, so the store is larger than the sequence space.
  localparam int HOST_WINDOW = 4095;
  localparam int HOST_STORE  = 8192;

  flit_t        host_flit        [HOST_STORE];
  logic [35:0]  host_seed        [HOST_STORE];
  bit           host_control     [HOST_STORE];
  bit           host_needs_slot  [HOST_STORE];
  bit           host_needs_entry [HOST_STORE];
  bit           host_took_slot   [HOST_STORE];
  bit           host_took_entry  [HOST_STORE];

  int           host_built        = 0;
  int           host_sent         = 0;
  int           host_sent_max     = 0;
  int           host_acked        = 0;
  int           host_last_control = -1;
  logic [35:0]  host_run_crc      = CRC_INIT;
  logic [7:0]   host_next_slot    = '0;
  int           host_wr_credit    = NUM_SLOTS;
  int           host_cmd_credit   = NUM_ENTRIES;
  int           host_force        = 0;
  int           host_gap_pct      = 0;
  int           host_garbage      = 0;
  int           host_backlog      = 1024;
  int           host_voluntary_at = -1;
  int           host_voluntary_copies = 1;
  int           host_voluntary_left   = 0;
  flit_t        host_voluntary_flit;
  int           host_bogus_at     = -1;

  fault_t        host_faults[$];
  replay_fault_t host_replay_faults[$];

  bit           host_req_pending  = 1'b0;
  int           host_ignore       = 0;
  int           host_reply_delay  = 0;
  int           host_slow_replies = 0;
  int unsigned  host_reply_due[$];

  bit           host_restart_req  = 1'b0;
  bit           host_restart_mode = 1'b0;
  bit           host_link_up      = 1'b0;
  int           host_restart_wait = 0;
  int           host_restart_delay = 8;
  int           host_restart_retry = 64;
  int           host_restart_flits = 0;
  bit           link_restart_seen = 1'b0;

  // traffic profile
  int           gen_flits         = 0;
  int           gen_read_pct      = 50;
  int           gen_write_pct     = 40;
  int           gen_big_pct       = 50;
  int           gen_single_pct    = 0;
  bit           gen_complement    = 1'b0;
  logic [39:0]  gen_pool[$];

  flit_t        slot_data   [NUM_SLOTS];
  bit           slot_filled [NUM_SLOTS];
  int           slot_writes = 0;

  // transmit state
  bit           tx_busy      = 1'b0;
  word_t        tx_w1        = '0;
  bit           tx_w1_lost   = 1'b0;
  bit           tx_w1_room   = 1'b1;
  int           tx_w1_index  = -1;

  bit           phy_rx_room   = 1'b1;
  int           phy_rx_index  = -1;
  bit           phy_rx_second = 1'b0;

  // scripted PHY words, one a word time, sent ahead of the host's own
  bit           script_valid[$];
  word_t        script_data[$];

  int           flits_sent    = 0;
  int           replay_flits  = 0;

  // latency probe, PHY side
  int          probe_index = -1;
  realtime     probe_time  = 0.0;
  bit          probe_armed = 1'b0;

  // =========================================================================
  // Scheduler and framer
  // =========================================================================
  int          rd_ready_pct = 100;
  int          wr_ready_pct = 100;
  int          wd_ready_pct = 100;

  int          reads_done      = 0;
  int          writes_done     = 0;
  int          beats_done      = 0;
  int          wr_slots_done   = 0;
  int          acks_seen       = 0;
  int          ack_sum         = 0;
  int          last_ack_cycle  = 0;
  int          requests_seen   = 0;
  int          repeats_seen    = 0;
  int          protos_seen     = 0;
  int          wr_credits_seen = 0;
  logic [31:0] counter_reach [8] = '{default: '0};
  int          cmd_credits_seen = 0;
  int unsigned last_request_cycle = 0;
  int unsigned timeout_set_cycle  = 0;
  int          restart_low_count  = 0;
  bit          restart_flagged    = 1'b0;
  bit          restart_high       = 1'b1;
  int unsigned release_cycle      = 0;
  bit          stale_check        = 1'b0;

  // link restart recovery, in cycles from the release edge
  int          restart_repeat     = 0;
  bit          restart_timed      = 1'b0;
  bit          restart_plain      = 1'b0;
  bit          restart_early      = 1'b0;
  bit          restart_acked      = 1'b1;
  int          restart_checked    = 0;
  int          restart_skipped    = 0;
  int          restart_fell_min   = 0;
  int          restart_fell_max   = 0;
  int          restart_acks       = 0;
  int          restart_ack_min    = 0;
  int          restart_ack_max    = 0;

  bit          rd_waiting = 1'b0;
  bit          wr_waiting = 1'b0;
  bit          wd_waiting = 1'b0;
  logic [79:0]  rd_held = '0;
  logic [87:0]  wr_held = '0;
  logic [256:0] wd_held = '0;

  // latency probe, command side
  cmd_t        probe_cmd[2];
  int          probe_cycles[2];
  bit          probe_want[2];
  int          probe_edges = 0;

  function automatic bit pick(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0)   return 1'b0;
    return $urandom_range(99) < percent;
  endfunction

  // =========================================================================
  // Pass-through bus
  // =========================================================================
  int           pt_activity = 50;
  logic [271:0] pt_history[3];
  int           pt_filled = 0;

  // =========================================================================
  // Register ring
  // =========================================================================
  int          ring_cycle       = 0;
  int          ring_up          = 0;
  bit          ring_tx_pending  = 1'b0;
  logic [63:0] ring_tx_pkt      = '0;
  bit          ring_tx_loose    = 1'b0;
  int          ring_tx_min_up   = 3;
  bit          ring_await       = 1'b0;
  logic [63:0] ring_request     = '0;
  int          ring_deadline    = 0;
  bit          ring_got         = 1'b0;
  logic [63:0] ring_reply       = '0;
  int          ring_reply_cycle = 0;
  logic [63:0] ring_fwd_pkt[$];
  int          ring_fwd_due[$];
  bit          ring_fwd_loose[$];
  int          ring_replies     = 0;
  int          ring_forwards    = 0;
  bit          ring_poll        = 1'b0;
  bit          ring_polling     = 1'b1;

  // =========================================================================
  // Test steps
  // =========================================================================
  // The steps are class methods so that Verilator keeps each one out of line.
  class bench_steps;

    // -----------------------------------------------------------------------
    // Host transmitter
    // -----------------------------------------------------------------------
    function word_t random_word();
      word_t word;
      for (int part = 0; part < 8; part++) word[32*part +: 32] = $urandom();
      return word;
    endfunction

    function logic [39:0] random_address();
      if (gen_pool.size() != 0) return gen_pool[$urandom_range(gen_pool.size() - 1)];
      return {8'($urandom()), 32'($urandom())};
    endfunction

    function cmd_t random_cmd(int read_pct, int write_pct);
      int   draw = $urandom_range(99);
      logic size = ($urandom_range(99) < gen_big_pct);
      if (draw < read_pct)             return make_cmd(OP_READ,  size, 8'($urandom()), random_address());
      if (draw < read_pct + write_pct) return make_cmd(OP_WRITE, size, 8'($urandom()), random_address());
      return '0;
    endfunction

    function flit_t slot_fill(logic [7:0] slot);
      flit_t data;
      if (gen_complement && slot_filled[slot]) data = ~slot_data[slot];
      else                                     data = make_data(random_word(), random_word());
      slot_data[slot]   = data;
      slot_filled[slot] = 1'b1;
      slot_writes++;
      return data;
    endfunction

    function void host_store(flit_t flit, bit control, bit needs_slot, bit needs_entry);
      int k = host_built % HOST_STORE;
      if (host_built - host_acked >= HOST_STORE)
        fail($sformatf("host store overrun: %0d flits built and not acknowledged", host_built - host_acked));
      host_flit[k]        = flit;
      host_seed[k]        = host_run_crc;
      host_control[k]     = control;
      host_needs_slot[k]  = needs_slot;
      host_needs_entry[k] = needs_entry;
      host_took_slot[k]   = 1'b0;
      host_took_entry[k]  = 1'b0;
      host_built++;
    endfunction

    // Appends a control flit and the data flits that the receiver counts after
    // it. With kept at 0 or more, only that many data flits are built, for a
    // run that the host cuts short with a replay flit.
    function int build_run(cmd_t cmd0, cmd_t cmd1, int runlen = -1,
                                     logic [1:0] kind = TYPE_CONTROL, int kept = -1);
      int          slots      = cmd_slots(cmd0) + cmd_slots(cmd1);
      logic [2:0]  field      = (runlen < 0) ? 3'(slots) : 3'(runlen);
      int          index      = host_built;
      logic [7:0]  first_slot = host_next_slot;
      flit_t       control;
      flit_t       data;
      bit          malformed;
      int          data_flits;

      // Credits follow the flits as sent, malformed or not.
      control   = make_control(cmd0, cmd1, 12'(index), field, host_run_crc, kind);
      malformed = malformed_control(control.w0, control.w1);
      host_store(control, 1'b1, 1'b0, cmd0[1:0] != OP_EMPTY || cmd1[1:0] != OP_EMPTY);
      host_run_crc = CRC_INIT;

      if (malformed) begin
        data_flits = (field > 3'(MAX_RUNLEN)) ? MAX_RUNLEN : int'(field);
      end else begin
        data_flits     = slots;
        host_next_slot = host_next_slot + 8'(slots);
      end
      if (kept >= 0 && kept < data_flits) data_flits = kept;

      for (int n = 0; n < data_flits; n++) begin
        if (malformed) data = make_data(random_word(), random_word());
        else           data = slot_fill(first_slot + 8'(n));
        host_store(data, 1'b0, 1'b1, 1'b0);
        host_run_crc = crc_flit(host_run_crc, data.w0, data.w1);
      end
      return index;
    endfunction

    function int build_random_run();
      cmd_t cmd0 = random_cmd(gen_read_pct, gen_write_pct);
      cmd_t cmd1 = ($urandom_range(99) < gen_single_pct) ? '0 : random_cmd(gen_read_pct, gen_write_pct);
      return build_run(cmd0, cmd1);
    endfunction

    function void generate_run();
      int index;
      if (gen_flits <= 0) return;
      if (host_built - host_acked > host_backlog) return;
      index = build_random_run();
      gen_flits -= host_built - index;
      if (gen_flits < 0) gen_flits = 0;
    endfunction

    // Numbered flits from index up to the next control flit.
    function int rest_of_run(int index);
      int count = 0;
      while (index + count < host_built && !host_control[(index + count) % HOST_STORE]) count++;
      return count;
    endfunction

    function void host_rewind(int index);
      for (int i = index; i < host_sent; i++) begin
        int k = i % HOST_STORE;
        if (host_took_slot[k])  begin host_wr_credit++;  host_took_slot[k]  = 1'b0; end
        if (host_took_entry[k]) begin host_cmd_credit++; host_took_entry[k] = 1'b0; end
      end
      if (index < host_sent) host_sent = index;
    endfunction

    function void host_restart();
      host_restart_req   = 1'b0;
      host_restart_mode  = 1'b1;
      host_link_up       = 1'b0;
      host_built         = 0;
      host_sent          = 0;
      host_sent_max      = 0;
      host_acked         = 0;
      host_last_control  = -1;
      host_wr_credit     = NUM_SLOTS;
      host_cmd_credit    = NUM_ENTRIES;
      host_next_slot     = '0;
      host_run_crc       = CRC_INIT;
      host_force         = 0;
      host_req_pending   = 1'b0;
      host_ignore        = 0;
      host_reply_due.delete();
      host_voluntary_at  = -1;
      host_voluntary_left = 0;
      host_bogus_at      = -1;
      host_garbage       = 0;
      host_faults.delete();
      host_replay_faults.delete();
      host_restart_wait  = host_restart_delay;
      host_restart_flits = 0;
    endfunction

    function bit credit_ok(int index);
      int k = index % HOST_STORE;
      if (host_force > 0) return 1'b1;
      if (host_needs_slot[k]  && !host_took_slot[k]  && host_wr_credit  <= 0) return 1'b0;
      if (host_needs_entry[k] && !host_took_entry[k] && host_cmd_credit <= 0) return 1'b0;
      return 1'b1;
    endfunction

    function void start_flit(flit_t flit, int index, bit lose_w0, bit lose_w1, bit room,
                                       output bit valid, output word_t data, output int word_index);
      tx_busy     = 1'b1;
      tx_w1       = flit.w1;
      tx_w1_lost  = lose_w1;
      tx_w1_room  = room;
      tx_w1_index = index;
      valid       = !lose_w0;
      data        = flit.w0;
      word_index  = index;
    endfunction

    function void send_replay(seq_t seq, int runlen, output bit valid, output word_t data,
                                        output int word_index);
      flit_t         flit = make_replay(seq, 3'(runlen));
      replay_fault_t fault;
      if (host_replay_faults.size() != 0) begin
        fault = host_replay_faults.pop_front();
        case (fault.kind)
          REPLAY_BAD_CRC:   flit = flip_bit(flit, 256 + 192 + $urandom_range(35));
          REPLAY_LONG_RUN:  flit = make_replay(seq, 3'($urandom_range(5, 7)));
          REPLAY_WRONG_SEQ: flit = make_replay(seq + 12'd3, 3'(runlen));
          default: ;
        endcase
        if (fault.follow) host_req_pending = 1'b1;
      end
      replay_flits++;
      start_flit(flit, -1, 1'b0, 1'b0, 1'b1, valid, data, word_index);
    endfunction

    function void send_next(output bit valid, output word_t data, output bit room,
                                      output int word_index);
      int     index = host_sent;
      int     k     = index % HOST_STORE;
      bit     faulty = 1'b0;
      fault_t fault;
      flit_t  flit;

      valid = 1'b0; data = '0; room = 1'b1; word_index = -1;
      if (index - host_acked >= HOST_WINDOW)
        fail($sformatf("host sends flit %0d with %0d flits unacknowledged", index % 4096,
                       index - host_acked));
      for (int n = 0; n < host_faults.size(); n++) begin
        if (host_faults[n].at == index) begin
          fault  = host_faults[n];
          faulty = 1'b1;
          host_faults.delete(n);
          break;
        end
      end

      if (faulty && fault.kind == FAULT_EXTRA) begin
        valid = 1'b1;
        data  = random_word();
        return;
      end

      if (host_needs_slot[k] && !host_took_slot[k]) begin
        if (host_wr_credit <= 0) room = 1'b0;
        host_wr_credit--;
        host_took_slot[k] = 1'b1;
      end
      if (host_needs_entry[k] && !host_took_entry[k]) begin
        if (host_cmd_credit <= 0) room = 1'b0;
        host_cmd_credit--;
        host_took_entry[k] = 1'b1;
      end
      if (!room && host_force > 0) host_force--;

      flit = host_flit[k];
      host_sent++;
      if (host_sent > host_sent_max) host_sent_max = host_sent;
      if (host_control[k]) host_last_control = index;
      flits_sent++;

      if (!faulty) begin
        start_flit(flit, index, 1'b0, 1'b0, room, valid, data, word_index);
        return;
      end
      case (fault.kind)
        FAULT_FLIP:    start_flit(flip_bit(flit, fault.arg), index, 1'b0, 1'b0, room, valid, data, word_index);
        FAULT_SEQ:     start_flit(with_seq(flit, 12'(index + fault.arg), host_seed[k]), index,
                                  1'b0, 1'b0, room, valid, data, word_index);
        FAULT_LOSE_W0: start_flit(flit, index, 1'b1, 1'b0, room, valid, data, word_index);
        FAULT_LOSE_W1: start_flit(flit, index, 1'b0, 1'b1, room, valid, data, word_index);
        default: ;
      endcase
    endfunction

    // One PHY word time of the host; returns the word to drive next.
    function void host_tick(output bit valid, output word_t data, output bit room,
                                      output int index, output bit second);
      valid = 1'b0; data = '0; room = 1'b1; index = -1; second = 1'b0;

      if (script_valid.size() != 0) begin
        if (restart_due) restart_plain = 1'b0;
        valid = script_valid.pop_front();
        data  = script_data.pop_front();
        return;
      end

      if (host_restart_req && !tx_busy) host_restart();

      if (tx_busy) begin
        tx_busy = 1'b0;
        valid   = !tx_w1_lost;
        data    = tx_w1;
        room    = tx_w1_room;
        index   = tx_w1_index;
        second  = 1'b1;
        return;
      end

      if (host_gap_pct > 0 && $urandom_range(99) < host_gap_pct) return;

      if (host_restart_mode) begin
        if (host_restart_wait > 0) begin
          host_restart_wait--;
          return;
        end
        if (!link_restart_seen || model.guard_near(cycle)) return;
        host_restart_wait = host_restart_retry;
        host_restart_flits++;
        if (cycle < model.guard_end) restart_early = 1'b1;
        replay_flits++;
        start_flit(make_replay(12'd0, 3'd0), -1, 1'b0, 1'b0, 1'b1, valid, data, index);
        return;
      end

      if (host_reply_due.size() != 0 && cycle >= host_reply_due[0]) begin
        void'(host_reply_due.pop_front());
        host_req_pending = 1'b1;
      end

      if (host_req_pending) begin
        if (!replay_allowed()) return;
        host_req_pending = 1'b0;
        host_rewind(host_acked);
        send_replay(12'(host_acked), rest_of_run(host_acked), valid, data, index);
        return;
      end

      if (host_garbage > 0) begin
        host_garbage--;
        valid = 1'b1;
        data  = random_word();
        return;
      end

      // An open run is closed by an empty control flit once traffic stops.
      if (host_sent == host_built) generate_run();
      if (host_sent == host_built && host_built > 0 && !host_control[(host_built - 1) % HOST_STORE])
        void'(build_run('0, '0));
      if (host_sent >= host_built) return;

      if (host_voluntary_left > 0) begin
        host_voluntary_left--;
        replay_flits++;
        start_flit(host_voluntary_flit, -1, 1'b0, 1'b0, 1'b1, valid, data, index);
        return;
      end
      if (host_sent == host_voluntary_at && host_last_control >= 0) begin
        host_voluntary_at   = -1;
        host_voluntary_left = host_voluntary_copies - 1;
        host_voluntary_flit = make_replay(12'(host_last_control + 1),
                                          3'(rest_of_run(host_last_control + 1)));
        host_rewind(host_last_control + 1);
        replay_flits++;
        start_flit(host_voluntary_flit, -1, 1'b0, 1'b0, 1'b1, valid, data, index);
        return;
      end
      if (host_sent == host_bogus_at) begin
        host_bogus_at = -1;
        replay_flits++;
        start_flit(make_replay(12'(host_sent + 5), 3'd0), -1, 1'b0, 1'b0, 1'b1, valid, data, index);
        return;
      end

      if (host_sent - host_acked >= HOST_WINDOW) return;
      if (!credit_ok(host_sent)) return;
      send_next(valid, data, room, index);
    endfunction

    function void host_on_ack(int count);
      int last = host_acked + count - 1;
      if (host_restart_mode || last >= host_sent_max) begin
        fail($sformatf("ack of %0d flits, but only %0d sent flits are unacknowledged",
                       count, host_sent_max - host_acked));
        return;
      end
      for (int i = host_acked; i < last; i++) begin
        if (host_control[i % HOST_STORE]) begin
          fail($sformatf("ack of %0d flits from seq %0d passes control flit %0d",
                         count, host_acked % 4096, i % 4096));
          break;
        end
      end
      if (!host_control[last % HOST_STORE]) begin
        fail($sformatf("ack of %0d flits from seq %0d does not end on a control flit",
                       count, host_acked % 4096));
      end
      // A late repeat of a replay request can rewind the host past flits that
      // the receiver then acknowledges from their first transmission.
      for (int i = host_sent; i <= last; i++) begin
        int k = i % HOST_STORE;
        if (host_needs_slot[k]  && !host_took_slot[k])  begin host_wr_credit--;  host_took_slot[k]  = 1'b1; end
        if (host_needs_entry[k] && !host_took_entry[k]) begin host_cmd_credit--; host_took_entry[k] = 1'b1; end
      end
      host_acked = last + 1;
      if (host_sent < host_acked) host_sent = host_acked;
    endfunction

    function void host_on_request(seq_t seq);
      if (host_restart_mode) return;
      if (seq != 12'(host_acked)) begin
        fail($sformatf("replay request from %0d, but the oldest unacknowledged flit is %0d",
                       seq, host_acked % 4096));
      end
      if (host_ignore > 0) begin
        host_ignore--;
        return;
      end
      if (host_slow_replies > 0) begin
        host_slow_replies--;
        host_reply_due.push_back(cycle + host_reply_delay);
        return;
      end
      host_req_pending = 1'b1;
    endfunction

    // -----------------------------------------------------------------------
    // Scheduler and framer checks
    // -----------------------------------------------------------------------
    function void check_quiet_outputs(string when);
      if (sch_rd_valid !== 1'b0 || sch_wr_valid !== 1'b0 || sch_wd_valid !== 1'b0)
        fail($sformatf("scheduler valid high %s (rd %b wr %b wd %b)", when,
                       sch_rd_valid, sch_wr_valid, sch_wd_valid));
      if (frm_ack_valid !== 1'b0 || frm_replay_req !== 1'b0 || frm_wr_credit !== 1'b0 ||
          frm_cmd_credit !== 1'b0 || frm_proto_err !== 1'b0)
        fail($sformatf("framer strobe high %s (ack %b replay %b wr credit %b cmd credit %b proto %b)",
                       when, frm_ack_valid, frm_replay_req, frm_wr_credit, frm_cmd_credit,
                       frm_proto_err));
    endfunction

    function void check_read();
      release_t expected;
      if (model.read_q.size() == 0) begin
        fail($sformatf("read %h (order %0d) transferred, none expected", sch_rd_cmd, sch_rd_order));
        return;
      end
      expected = model.read_q.pop_front();
      if (sch_rd_cmd !== expected.cmd || sch_rd_order !== expected.order)
        fail($sformatf("read %h order %0d transferred, expected %h order %0d",
                       sch_rd_cmd, sch_rd_order, expected.cmd, expected.order));
    endfunction

    function void check_write();
      release_t expected;
      if (model.write_q.size() == 0) begin
        fail($sformatf("write %h (slot %0d order %0d) transferred, none expected",
                       sch_wr_cmd, sch_wr_slot, sch_wr_order));
        return;
      end
      expected = model.write_q.pop_front();
      if (sch_wr_cmd !== expected.cmd || sch_wr_order !== expected.order || sch_wr_slot !== expected.slot)
        fail($sformatf("write %h slot %0d order %0d transferred, expected %h slot %0d order %0d",
                       sch_wr_cmd, sch_wr_slot, sch_wr_order, expected.cmd, expected.slot,
                       expected.order));
      wr_slots_done += int'(expected.slots);
    endfunction

    function void check_beat();
      beat_t expected;
      if (model.beat_q.size() == 0) begin
        fail($sformatf("write-data beat %h transferred, none expected", sch_wd_data[63:0]));
        return;
      end
      expected = model.beat_q.pop_front();
      if (sch_wd_data !== expected.data || sch_wd_last !== expected.last)
        fail($sformatf("write-data beat %0d of slot %0d wrong (last %b, expected %b; low bits %h, expected %h)",
                       beats_done % 2, (beats_done / 2) % NUM_SLOTS, sch_wd_last, expected.last,
                       sch_wd_data[63:0], expected.data[63:0]));
    endfunction

    function void check_request();
      string    note;
      request_e kind;
      int       interval;
      int       timeout;

      requests_seen++;
      kind = model.dut_replay(frm_replay_seq, note);
      if (kind == REQ_BAD) fail(note);
      if (kind == REQ_REPEAT) begin
        repeats_seen++;
        interval = int'(cycle - last_request_cycle);
        timeout  = model.timeout_cycles();
        if (timeout_set_cycle < last_request_cycle && interval != timeout)
          fail($sformatf("replay request repeated after %0d cycles, REPLAY_TIMEOUT is %0d",
                         interval, timeout));
      end
      last_request_cycle = cycle;
      host_on_request(frm_replay_seq);
    endfunction

    // -----------------------------------------------------------------------
    // Link restart recovery
    // -----------------------------------------------------------------------
    // The host repeats its restart replay flit after two word times and its
    // wait, both in phy_clk cycles.
    function int restart_repeat_cycles();
      if (restart_repeat > 0) return restart_repeat;
      return int'($ceil(real'(host_restart_retry + 2) * phy_period / clk_period));
    endfunction

    // Called in the cycle after the edge at which frm_link_restart fell. The
    // bound holds only for a host that sent before the guard ended and lost
    // no word time to scripted words, gaps or a PHY reset.
    function void restart_fell();
      int cycles = int'(cycle - 1 - release_cycle);
      int earliest;
      int latest;

      if (!restart_timed) return;
      restart_timed = 1'b0;
      if (!(restart_plain && restart_early && scan_mode === 1'b0)) begin
        restart_skipped++;
        return;
      end
      restart_acked = 1'b0;
      restart_window(restart_repeat_cycles(), earliest, latest);
      if (cycles < earliest || cycles > latest)
        fail($sformatf("frm_link_restart fell %0d cycles after the core reset's release, expected %0d to %0d with the host repeating every %0d cycles",
                       cycles, earliest, latest, restart_repeat_cycles()));
      if (restart_checked == 0 || cycles < restart_fell_min) restart_fell_min = cycles;
      if (restart_checked == 0 || cycles > restart_fell_max) restart_fell_max = cycles;
      restart_checked++;
    endfunction

    function void restart_first_ack();
      int cycles = int'(cycle - 1 - release_cycle);
      restart_acked = 1'b1;
      if (restart_acks == 0 || cycles < restart_ack_min) restart_ack_min = cycles;
      if (restart_acks == 0 || cycles > restart_ack_max) restart_ack_max = cycles;
      restart_acks++;
    endfunction

    function void restart_report();
      int earliest;
      int latest;
      restart_window(restart_repeat_cycles(), earliest, latest);
      $display("restart recovery: %0d core resets checked, %0d not (host late or disturbed); frm_link_restart fell %0d to %0d cycles after the release, first acknowledgement %0d to %0d; bound %0d to %0d (guard %0d, host repeat %0d)",
               restart_checked, restart_skipped, restart_fell_min, restart_fell_max,
               restart_ack_min, restart_ack_max, earliest, latest, int'(TIMEOUT_RESET),
               restart_repeat_cycles());
    endfunction

    // -----------------------------------------------------------------------
    // Register ring
    // -----------------------------------------------------------------------
    function bit reply_matches(logic [63:0] packet, logic [63:0] request);
      return packet[49] === 1'b1 && packet[48:32] === request[48:32];
    endfunction

    function void ring_expect(logic [63:0] packet, int arrival, bit loose);
      if (packet[49] || packet[47:40] != NODE_ID) begin
        ring_fwd_pkt.push_back(packet);
        ring_fwd_due.push_back(arrival + 1);
        ring_fwd_loose.push_back(loose);
      end else if (!loose) begin
        ring_await    = 1'b1;
        ring_got      = 1'b0;
        ring_request  = packet;
        ring_deadline = arrival + 16;
      end
    endfunction

    task ring_post(logic [63:0] packet, bit loose = 1'b0, int min_up = 3);
      wait (!ring_tx_pending);
      ring_tx_pkt     = packet;
      ring_tx_loose   = loose;
      ring_tx_min_up  = min_up;
      ring_tx_pending = 1'b1;
      wait (!ring_tx_pending);
    endtask

    // One access for this node; replied is 0 when no reply came (ring reset).
    task ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] rdata,
                               output bit replied, input int min_up = 3);
      logic [63:0] request = ring_packet(1'b0, write, NODE_ID, address, data);
      wait (!ring_await);
      ring_got = 1'b0;
      ring_post(request, 1'b0, min_up);
      @(posedge ring_clk);
      while (ring_await) @(posedge ring_clk);
      replied = ring_got;
      status  = ring_reply[51:50];
      rdata   = ring_reply[31:0];
      if (replied && !write && status == RING_DONE
          && address >= REG_CRC_ERRORS && address <= REG_WRITE_COMMANDS
          && rdata > counter_reach[address - REG_CRC_ERRORS])
        counter_reach[address - REG_CRC_ERRORS] = rdata;
      if (replied) begin
        if (ring_reply[63:52] !== 12'h000)
          fail($sformatf("reply %h has reserved bits set", ring_reply));
        if (write && ring_reply[31:0] !== data)
          fail($sformatf("write reply %h does not carry the written data %h", ring_reply, data));
        if (!write && ring_reply[51:50] != RING_DONE && ring_reply[31:0] !== 32'h0000_0000)
          fail($sformatf("read reply %h with status %0d carries data, expected 0", ring_reply,
                         ring_reply[51:50]));
      end
    endtask

    task reg_read(input logic [7:0] address, output logic [31:0] data,
                            input logic [1:0] status_expected = RING_DONE);
      logic [1:0] status;
      bit         replied;
      ring_access(1'b0, address, '0, status, data, replied);
      if (!replied) fail($sformatf("read of %s not answered", reg_name(address)));
      else if (status !== status_expected)
        fail($sformatf("read of %s answered with status %0d, expected %0d",
                       reg_name(address), status, status_expected));
    endtask

    task reg_write(input logic [7:0] address, input logic [31:0] data,
                             input logic [1:0] status_expected = RING_DONE);
      logic [1:0]  status;
      logic [31:0] rdata;
      bit          replied;
      // REPLAY_TIMEOUT can change in any cycle before the reply, so no repeat
      // interval is checked until then.
      if (address == REG_REPLAY_TIMEOUT) timeout_set_cycle = '1;
      ring_access(1'b1, address, data, status, rdata, replied);
      if (!replied) fail($sformatf("write of %s not answered", reg_name(address)));
      else if (status !== status_expected)
        fail($sformatf("write of %s answered with status %0d, expected %0d",
                       reg_name(address), status, status_expected));
      if (status_expected == RING_DONE) model.reg_write(address, data);
      timeout_set_cycle = cycle;
    endtask

    task reg_expect(logic [7:0] address);
      logic [31:0] data;
      reg_read(address, data, model.reg_status(address));
      if (model.reg_status(address) == RING_DONE && data !== model.reg_read(address))
        fail($sformatf("%s reads %h, expected %h", reg_name(address), data, model.reg_read(address)));
    endtask

    // -----------------------------------------------------------------------
    // Test helpers
    // -----------------------------------------------------------------------
    function bit busy();
      return gen_flits > 0 || host_sent != host_built || host_acked != host_built || tx_busy
          || host_req_pending || host_restart_mode || host_restart_req || !model.drained()
          || sch_rd_valid === 1'b1 || sch_wr_valid === 1'b1 || sch_wd_valid === 1'b1;
    endfunction

    task quiesce(int limit = 20000);
      int quiet  = 0;
      int waited = 0;
      while (quiet < 48) begin
        @(posedge clk);
        if (gen_flits == 0) waited++;
        if (busy()) quiet = 0;
        else        quiet++;
        if (waited > limit) begin
          fail($sformatf("traffic did not drain: %s; host built %0d sent %0d acked %0d, credits %0d/%0d",
                         model.pending(), host_built, host_sent, host_acked, host_wr_credit,
                         host_cmd_credit));
          return;
        end
      end
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_link(int limit = 20000);
      int waited = 0;
      while (!(host_link_up && !host_restart_mode && !host_restart_req && rst_n === 1'b1)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("link did not come up (frm_link_restart %b, %s)", frm_link_restart,
                         model.pending()));
          return;
        end
      end
    endtask

    task wait_requests(int count, int limit = 20000);
      int waited = 0;
      while (requests_seen < count) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no replay request came (%0d of %0d)", requests_seen, count));
          return;
        end
      end
    endtask

    task wait_sent(int limit = 60000);
      int waited = 0;
      while (gen_flits > 0 || host_sent < host_built || tx_busy) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail("host could not send its flits");
          return;
        end
      end
    endtask

    task set_ready(int rd, int wr, int wd);
      rd_ready_pct = rd;
      wr_ready_pct = wr;
      wd_ready_pct = wd;
    endtask

    task set_profile(int read_pct, int write_pct, int big_pct, int single_pct = 0);
      gen_read_pct   = read_pct;
      gen_write_pct  = write_pct;
      gen_big_pct    = big_pct;
      gen_single_pct = single_pct;
    endtask

    task set_timeout(int value);
      reg_write(REG_REPLAY_TIMEOUT, 32'(value));
    endtask

    task check_registers();
      quiesce();
      for (int address = 0; address < NUM_REGS; address++) reg_expect(8'(address));
    endtask

    task check_credits();
      if (host_wr_credit != NUM_SLOTS || host_cmd_credit != NUM_ENTRIES)
        fail($sformatf("credits %0d/%0d after draining, expected 256/256", host_wr_credit,
                       host_cmd_credit));
    endtask

    // error summary
    task write_summary(logic [31:0] data);
      logic [1:0]  status;
      logic [31:0] rdata;
      bit          replied;
      ring_access(1'b1, REG_ERROR_SUMMARY, data, status, rdata, replied);
      if (!replied || status !== RING_DONE || rdata !== data)
        fail($sformatf("write of %h to ERROR_SUMMARY answered with status %0d and data %h",
                       data, status, rdata));
      model.reg_write(REG_ERROR_SUMMARY, data);
    endtask

    task expect_summary(logic [3:0] bits, string when);
      logic [31:0] data;
      logic [31:0] expected;
      reg_read(REG_ERROR_SUMMARY, data);
      expected = model.reg_read(REG_ERROR_SUMMARY);
      if (data !== 32'(bits) || expected !== 32'(bits))
        fail($sformatf("ERROR_SUMMARY reads %h %s, expected %h (model %h)", data, when, 32'(bits),
                       expected));
      reg_read(REG_STATUS, data);
      expected = model.reg_read(REG_STATUS);
      if (data[2] !== (|bits) || expected[2] !== (|bits))
        fail($sformatf("STATUS bit 2 reads %b %s, expected %b (model %b)", data[2], when, |bits,
                       expected[2]));
    endtask

    // A write of 0 and one of bits 31:4, then one bit cleared at a time.
    task clear_summary_bits(logic [3:0] bits, string when);
      write_summary(32'h0000_0000);
      expect_summary(bits, {when, ", then a write of 0"});
      write_summary(32'hFFFF_FFF0);
      expect_summary(bits, {when, ", then a write of bits 31:4"});
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        write_summary(32'h1 << bit_index);
        bits[bit_index] = 1'b0;
        expect_summary(bits, $sformatf("%s, then a clear of bit %0d", when, bit_index));
      end
      write_summary(32'h0000_000F);
      expect_summary(4'b0000, {when, ", then a second clear of every bit"});
    endtask

    task malformed_flit();
      void'(build_run(make_cmd(OP_UNKNOWN, 1'b0, 8'($urandom()), random_address()), '0, 0));
      quiesce();
    endtask

    task power_up(bit from_unknown = 1'b0, bit link = 1'b1);
      // Resets fall before the first clock edge, or after 5 ns of clocks on an
      // unknown state for the four-state run.
      clocks_on = 1'b1;
      if (from_unknown) #5.0;
      #0.05 drive_ring_rst_n(1'b0);
      #0.05 drive_phy_rst_n(1'b0);
      #0.05 drive_rst_n(1'b0);
      #(20.0 + $urandom_range(1000) / 100.0) drive_ring_rst_n(1'b1);
      #($urandom_range(1000) / 100.0) drive_phy_rst_n(1'b1);
      #($urandom_range(1000) / 100.0) drive_rst_n(1'b1);
      if (link) wait_link();
    endtask

    task pulse_core_reset(real width);
      drive_rst_n(1'b0);
      #(width);
      drive_rst_n(1'b1);
    endtask

    task pulse_phy_reset(real width);
      drive_phy_rst_n(1'b0);
      #(width);
      drive_phy_rst_n(1'b1);
    endtask

    task traffic(int flits);
      gen_flits += flits;
    endtask

    // A control flit whose writes need exactly the given number of slots.
    function int build_write_run(int slots);
      cmd_t cmd0 = '0;
      cmd_t cmd1 = '0;
      case (slots)
        0: begin
             cmd0 = make_cmd(OP_READ, $urandom_range(1), 8'($urandom()), random_address());
             cmd1 = make_cmd(OP_READ, $urandom_range(1), 8'($urandom()), random_address());
           end
        1: begin
             cmd0 = make_cmd(OP_WRITE, 1'b0, 8'($urandom()), random_address());
             cmd1 = make_cmd(OP_READ,  1'b1, 8'($urandom()), random_address());
           end
        2: cmd0 = make_cmd(OP_WRITE, 1'b1, 8'($urandom()), random_address());
        3: begin
             cmd0 = make_cmd(OP_WRITE, 1'b0, 8'($urandom()), random_address());
             cmd1 = make_cmd(OP_WRITE, 1'b1, 8'($urandom()), random_address());
           end
        default: begin
             cmd0 = make_cmd(OP_WRITE, 1'b1, 8'($urandom()), random_address());
             cmd1 = make_cmd(OP_WRITE, 1'b1, 8'($urandom()), random_address());
           end
      endcase
      return build_run(cmd0, cmd1);
    endfunction

    function void add_fault(int index, fault_e kind, int arg = 0);
      fault_t fault;
      fault.at    = index;
      fault.kind  = kind;
      fault.arg   = arg;
      host_faults.push_back(fault);
    endfunction

    function void add_replay_fault(replay_fault_e kind, bit follow);
      replay_fault_t fault;
      fault.kind   = kind;
      fault.follow = follow;
      host_replay_faults.push_back(fault);
    endfunction

    // -----------------------------------------------------------------------
    // Runs
    // -----------------------------------------------------------------------

    // -- workload -------------------------------------------------------------
    task run_workload();
      logic [31:0] data;
      logic [1:0]  status;
      bit          replied;
      int          stretch_acks;
      int          stretch_sum;
      int          stretch_start;

      watchdog_ns = 80000.0;
      power_up();
      set_ready(90, 90, 90);
      pt_activity = 50;

      // status polling over the ring while traffic runs
      ring_poll = 1'b1;
      fork
        begin
          while (ring_poll) begin
            reg_expect(REG_ID);
            ring_access(1'b0, REG_STATUS, '0, status, data, replied);
            if (!replied || status != RING_DONE) fail("STATUS poll not answered");
            wait_cycles(1500);
          end
          ring_polling = 1'b0;
        end
      join_none

      // mixed traffic, each slot written with the complement of its old data
      set_profile(50, 40, 50);
      gen_complement = 1'b1;
      traffic(100000);
      while (slot_writes < 3 * NUM_SLOTS + 32) @(posedge clk);
      gen_flits = 0;
      wait_sent();
      quiesce();
      info($sformatf("mixed stretch: %0d slot writes, %0d reads, %0d writes", slot_writes,
                     reads_done, writes_done));

      // read-only stretch
      stretch_acks  = acks_seen;
      stretch_sum   = ack_sum;
      stretch_start = host_built;
      set_profile(100, 0, 50, 30);
      traffic(10000);
      quiesce();
      if (host_built - stretch_start != 10000 || ack_sum - stretch_sum != 10000 ||
          acks_seen - stretch_acks != 10000)
        fail($sformatf("read-only stretch: %0d flits sent, acks sum to %0d in %0d strobes",
                       host_built - stretch_start, ack_sum - stretch_sum, acks_seen - stretch_acks));
      info($sformatf("read-only stretch: %0d flits, acks sum to %0d", host_built - stretch_start,
                     ack_sum - stretch_sum));

      set_profile(50, 40, 50);
      traffic(400);
      ring_poll = 1'b0;
      wait (!ring_polling);
      check_registers();
      check_credits();
    endtask

    // -- peak -----------------------------------------------------------------
    task run_peak();
      int first_sum, first_cycle, last_sum, last_cycle;
      real interval;

      watchdog_ns = 50000.0;
      phy_period  = clk_period;
      power_up();
      set_ready(100, 100, 100);
      set_profile(50, 40, 50);
      traffic(100000);

      while (ack_sum < 600) @(posedge clk);
      first_sum   = ack_sum;
      first_cycle = last_ack_cycle;
      while (ack_sum < first_sum + 10000) @(posedge clk);
      last_sum   = ack_sum;
      last_cycle = last_ack_cycle;
      gen_flits  = 0;

      interval = real'(last_cycle - first_cycle) / real'(last_sum - first_sum);
      info($sformatf("peak window: %0d flits in %0d core cycles", last_sum - first_sum,
                     last_cycle - first_cycle));
      $display("FIGURE peak_flit_interval_cycles %0.3f", interval);
      if (requests_seen != 0) fail($sformatf("%0d replay requests at peak rate", requests_seen));
      check_registers();
      check_credits();
    endtask

    // -- latency --------------------------------------------------------------
    task run_latency();
      int   worst = 0;
      int   index;
      cmd_t cmd0, cmd1;
      int   waited;

      watchdog_ns = 40000.0;
      power_up();
      set_ready(100, 100, 100);

      for (int phase = 0; phase < 50; phase++) begin
        quiesce();
        phy_shift = ps(clk_period / 50.0 + 0.003);
        for (int kind = 0; kind < 4; kind++) begin
          quiesce();
          case (kind)
            0: begin
                 cmd0 = make_cmd(OP_READ,  1'b0, 8'($urandom()), random_address());
                 cmd1 = '0;
               end
            1: begin
                 cmd0 = make_cmd(OP_WRITE, 1'b0, 8'($urandom()), random_address());
                 cmd1 = '0;
               end
            2: begin
                 cmd0 = make_cmd(OP_READ,  1'b1, 8'($urandom()), random_address());
                 cmd1 = make_cmd(OP_READ,  1'b0, 8'($urandom()), random_address());
               end
            default: begin
                 cmd0 = make_cmd(OP_WRITE, 1'b1, 8'($urandom()), random_address());
                 cmd1 = make_cmd(OP_READ,  1'b0, 8'($urandom()), random_address());
               end
          endcase
          probe_cmd[0]  = cmd0;
          probe_cmd[1]  = cmd1;
          probe_want[0] = 1'b1;
          probe_want[1] = cmd1[1:0] != OP_EMPTY;
          probe_edges   = 0;
          probe_armed   = 1'b0;
          index         = build_run(cmd0, cmd1);
          probe_index   = index;
          waited = 0;
          while ((probe_want[0] || probe_want[1]) && waited < 400) begin
            @(posedge clk);
            waited++;
          end
          if (probe_want[0] || probe_want[1]) begin
            fail($sformatf("latency probe %0d/%0d: command never seen", phase, kind));
          end else begin
            for (int n = 0; n < 2; n++) begin
              if (n == 1 && cmd1[1:0] == OP_EMPTY) continue;
              if (probe_cycles[n] > worst) worst = probe_cycles[n];
              if (probe_cycles[n] > 12)
                fail($sformatf("command %0d of probe %0d/%0d released after %0d cycles", n, phase,
                               kind, probe_cycles[n]));
            end
          end
          probe_armed = 1'b0;
        end
      end
      $display("FIGURE release_latency_cycles %0d", worst);
      check_registers();
      check_credits();
    endtask

    // -- errors ---------------------------------------------------------------
    // One faulted run: a control flit opening a run of the given length, then
    // the closing control flit and a trailing run. Position runlen is the
    // closing flit.
    task error_case(int runlen, int position, fault_e kind, int repeats = 1,
                              int closing_slots = -1);
      int opener;
      int closer;
      int target;
      int prior = requests_seen;

      opener = build_write_run(runlen);
      closer = (closing_slots < 0) ? build_random_run() : build_write_run(closing_slots);
      void'(build_random_run());
      target = (position < runlen) ? opener + 1 + position : closer;
      for (int n = 0; n < repeats; n++)
        add_fault(target, kind, (kind == FAULT_SEQ) ? 1 + $urandom_range(40) : $urandom_range(511));
      quiesce();
      if (requests_seen == prior)
        fail($sformatf("fault %s at position %0d of a run of %0d caused no replay request",
                       kind.name(), position, runlen));
    endtask

    // -----------------------------------------------------------------------
    // PHY FIFO and restart corners
    // -----------------------------------------------------------------------
    // phy_reset_replay's late case for one edge, begun skip word times after
    // a clk edge so that a set of calls covers the phases against clk.
    task late_reset_replay(int skip);
      flit_t replay;
      int    prior;
      int    waited;

      quiesce();
      replay      = make_replay(12'(host_acked), 3'd0);
      prior       = requests_seen;
      host_ignore = 1;

      @(posedge clk);
      repeat (skip + 1) @(negedge phy_clk);
      script_valid = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
      script_data  = '{replay.w0, replay.w0, replay.w0, replay.w0, replay.w1};
      @(negedge phy_clk);
      drive_phy_rst_n(1'b0);
      @(negedge phy_clk);
      drive_phy_rst_n(1'b1);

      wait_requests(prior + 1);
      waited = 0;
      while (requests_seen == prior + 1 && waited < model.timeout_cycles() + 100) begin
        @(posedge clk);
        waited++;
      end
      if (requests_seen != prior + 1)
        fail($sformatf("replay flit at edges 4 and 5 of a one-edge PHY reset, %0d word times after a clk edge, was not taken",
                       skip));
      host_req_pending = 1'b1;
      host_ignore      = 0;
      quiesce();
    endtask

    // The write side restarts at 0 while the read pointer that it sees may
    // still be the one from before the reset. The counts below are words
    // written since the last write hold: 4 after a late case, 3 after an
    // early one, and 2 for each empty control flit.
    task fifo_count_resets();
      phy_reset_replay(1, 1'b0);
      repeat (2) void'(build_run('0, '0));
      late_reset_replay(0);
      for (int n = 0; n < 8; n++) begin
        phy_reset_replay(1, 1'b1);
        repeat (3) void'(build_run('0, '0));
        late_reset_replay(n);
      end
    endtask

    // phy_rst_n low at one or two given edges only, with a word script whose
    // first word meets edge 1.
    task scripted_phy_resets(int first_low, int second_low, bit valid[$], word_t data[$]);
      @(negedge phy_clk);
      script_valid = valid;
      script_data  = data;
      for (int edge_index = 1; edge_index <= second_low + 1; edge_index++) begin
        @(negedge phy_clk);
        drive_phy_rst_n(!(edge_index == first_low || edge_index == second_low));
      end
      while (script_valid.size() != 0) @(posedge phy_clk);
    endtask

    task expect_restart(string when);
      wait_cycles(40);
      if (frm_link_restart !== 1'b1)
        fail($sformatf("frm_link_restart fell after replay flit 0 %s", when));
    endtask

    // Replay flit 0 in places where the restart must go on, after a core
    // reset whose host waits until they are done.
    task restart_corners();
      flit_t replay = make_replay(12'd0, 3'd0);
      int    delay  = host_restart_delay;
      word_t none   = '0;

      host_restart_delay = 100000;
      pulse_core_reset(3.0);
      while (core_up < 2) @(posedge clk);

      // word 0 inside the guard, word 1 after it
      while (cycle < release_cycle + int'(TIMEOUT_RESET) - 40) @(posedge clk);
      @(negedge phy_clk);
      script_valid.push_back(1'b1);
      script_data.push_back(replay.w0);
      while (cycle < release_cycle + int'(TIMEOUT_RESET) + 40) @(posedge clk);
      @(negedge phy_clk);
      script_valid.push_back(1'b1);
      script_data.push_back(replay.w1);
      expect_restart("with word 0 inside the restart guard and word 1 after it");

      // Words at edges 4 and 5 of a one-edge PHY reset, and a second reset at
      // edge 7 whose flush meets word 1 about when it is decided.
      for (int n = 0; n < 6; n++) begin
        repeat (n) @(negedge phy_clk);
        scripted_phy_resets(1, 7, '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1},
                            '{none, none, none, replay.w0, replay.w1});
        expect_restart($sformatf("that a PHY reset two edges after its word 1 flushed (case %0d)", n));
      end

      // With the synchronizers bypassed a reset low at one edge still drops
      // the words of the first three edges, and a second reset at the edge
      // after the write hold ends drops three more.
      scan_mode_next = 1'b1;
      wait_cycles(4);
      scripted_phy_resets(1, 1, '{1'b0, 1'b0, 1'b1, 1'b1}, '{none, none, replay.w0, replay.w1});
      expect_restart("at edges 3 and 4 of a one-edge PHY reset in capture mode");
      scripted_phy_resets(1, 5, '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1},
                          '{none, none, none, none, none, replay.w0, replay.w1});
      expect_restart("at edges 2 and 3 of a one-edge PHY reset four edges after another in capture mode");
      scan_mode_next = 1'b0;
      wait_cycles(4);

      host_restart_delay = delay;
      host_restart_wait  = 0;
      wait_link();
      traffic(100);
      quiesce();
    endtask

    task run_errors();
      logic [31:0] status;
      int          prior;
      int          prior_protos;
      int          prior_stray;
      int          prior_requests;
      int          waited;
      int          opener;

      watchdog_ns = 60000.0;
      power_up();
      set_ready(90, 90, 90);
      set_profile(50, 40, 50);
      traffic(40);
      quiesce();

      // ERROR_SUMMARY bits of runs failed by CRC and by a sequence gap
      expect_summary(4'b0000, "after power-up");
      error_case(2, 2, FAULT_FLIP);
      expect_summary(4'b0001, "after a run failed by CRC");
      error_case(1, 1, FAULT_SEQ);
      expect_summary(4'b0011, "after a run failed by a sequence gap");
      write_summary(32'h0000_0001);
      expect_summary(4'b0010, "after bit 0 was cleared");
      error_case(3, 3, FAULT_FLIP);
      expect_summary(4'b0011, "after a second run failed by CRC");
      write_summary(32'h0000_0002);
      expect_summary(4'b0001, "after bit 1 was cleared");
      error_case(0, 0, FAULT_SEQ);
      expect_summary(4'b0011, "after a second run failed by a sequence gap");
      clear_summary_bits(4'b0011, "after runs failed by CRC and by a gap");

      // CRC errors and losses at every position of runs of each length
      for (int runlen = 0; runlen <= MAX_RUNLEN; runlen++) begin
        for (int position = 0; position <= runlen; position++) begin
          error_case(runlen, position, FAULT_FLIP);
          error_case(runlen, position, FAULT_DROP);
          error_case(runlen, position, FAULT_LOSE_W0);
          error_case(runlen, position, FAULT_LOSE_W1);
        end
        error_case(runlen, runlen, FAULT_SEQ);
        error_case(runlen, $urandom_range(runlen), FAULT_EXTRA);
        // closing flit of a write run failing twice in a row
        error_case(runlen, runlen, FAULT_FLIP, 2, $urandom_range(MAX_RUNLEN));
      end

      // a lost run-length-0 control flit is a sequence gap
      prior = model.regs[REG_SEQ_GAPS];
      error_case(0, 0, FAULT_DROP, 1, 0);
      if (model.regs[REG_SEQ_GAPS] == prior) fail("lost control flit was not predicted as a gap");

      // replay flit at a control position with the expected number
      for (int n = 0; n < 5; n++) begin
        prior = replay_flits;
        void'(build_write_run(n));
        host_voluntary_at = build_write_run(4 - n);
        void'(build_random_run());
        quiesce();
        if (replay_flits == prior) fail("replay flit at a control position was not sent");
      end

      // replay flit in place of a data flit, slots free
      for (int position = 0; position < MAX_RUNLEN; position++) begin
        prior          = replay_flits;
        prior_requests = requests_seen;
        host_voluntary_at = build_write_run(4) + 1 + position;
        void'(build_random_run());
        quiesce();
        if (replay_flits == prior) fail("replay flit in place of a data flit was not sent");
        if (requests_seen != prior_requests)
          fail($sformatf("replay flit at data position %0d failed the run", position));
      end

      // The same replay flit again right after it. After an empty run the
      // repeat also passes as a run with the expected number, and must still
      // be taken as a replay flit, with no ack and no protocol error.
      for (int n = 0; n < 5; n++) begin
        prior        = replay_flits;
        prior_protos = protos_seen;
        host_voluntary_copies = (n == 0) ? 3 : 2;
        void'(build_write_run(n));
        host_voluntary_at = build_write_run(4 - n);
        void'(build_random_run());
        quiesce();
        if (replay_flits - prior != host_voluntary_copies)
          fail($sformatf("%0d replay flits sent in a row, expected %0d", replay_flits - prior,
                         host_voluntary_copies));
        if (protos_seen != prior_protos)
          fail($sformatf("replay flit repeated after a run of %0d data flits strobed frm_proto_err", n));
        host_voluntary_copies = 1;
      end

      // replay flit at a control position with another number
      for (int n = 0; n < 3; n++) begin
        prior = replay_flits;
        void'(build_write_run(n));
        host_bogus_at = build_random_run();
        void'(build_random_run());
        quiesce();
        if (replay_flits == prior) fail("replay flit with another number was not sent");
      end

      // The same after runs of one to four data flits, each case 1/16 of a
      // clk period later against phy_clk. The flit is dropped, fails no run
      // and sets no ERROR_SUMMARY bit.
      write_summary(32'h0000_000F);
      prior_stray    = model.stray_replays;
      prior_requests = requests_seen;
      for (int n = 0; n < 16; n++) begin
        phy_shift = ps(clk_period / 16.0 + 0.003);
        void'(build_write_run(1 + n % 4));
        host_bogus_at = build_random_run();
        void'(build_random_run());
        quiesce();
      end
      if (model.stray_replays != prior_stray + 16)
        fail($sformatf("%0d replay flits with another number dropped at control positions, expected 16",
                       model.stray_replays - prior_stray));
      if (requests_seen != prior_requests)
        fail($sformatf("%0d replay requests after replay flits with another number at control positions",
                       requests_seen - prior_requests));
      expect_summary(4'b0000, "after replay flits with another number at control positions");

      // Replay flit with another number in place of the second data flit of
      // a two-write run, then a control flit for one write that closes the
      // run over the first. Each case moves on by 32 slots, so the eight
      // cases meet every eighth of the buffer. The cut run's writes still
      // name two slots, so from here on each write names slots ahead of the
      // data that fill them.
      set_ready(100, 100, 100);
      for (int n = 0; n < 8; n++) begin
        prior          = model.stray_replays;
        prior_requests = requests_seen;
        opener = build_run(make_cmd(OP_WRITE, 1'b0, 8'($urandom()), random_address()),
                           make_cmd(OP_WRITE, 1'b0, 8'($urandom()), random_address()),
                           -1, TYPE_CONTROL, 1);
        host_bogus_at = opener + 2;
        void'(build_run(make_cmd(OP_WRITE, 1'b0, 8'($urandom()), random_address()), '0));
        for (int run = 0; run < 10; run++) void'(build_write_run(3));
        quiesce();
        if (model.stray_replays != prior + 1)
          fail($sformatf("%0d replay flits with another number dropped in a cut run, expected 1",
                         model.stray_replays - prior));
        if (requests_seen != prior_requests)
          fail("run cut by a replay flit with another number failed at its closing flit");
      end
      set_ready(90, 90, 90);

      // replay flit with a bad CRC, followed at once by a good one
      add_replay_fault(REPLAY_BAD_CRC, 1'b1);
      error_case(2, 2, FAULT_FLIP);

      // replay flits that must be dropped; the request repeats after the timeout
      set_timeout(150);
      add_replay_fault(REPLAY_LONG_RUN, 1'b0);
      prior = repeats_seen;
      error_case(3, 3, FAULT_FLIP);
      if (repeats_seen == prior) fail("replay flit with runlen over 4 was taken");
      add_replay_fault(REPLAY_WRONG_SEQ, 1'b0);
      prior = repeats_seen;
      error_case(1, 1, FAULT_FLIP);
      if (repeats_seen == prior) fail("replay flit with a wrong number was taken");

      // replay timeout, with the status read while discarding
      set_timeout(100);
      host_ignore = 1000;
      prior = requests_seen;
      void'(build_write_run(2));
      add_fault(build_random_run(), FAULT_FLIP, $urandom_range(511));
      wait_requests(prior + 1);
      // The failed run sets ERROR_SUMMARY bit 0. It is cleared so that STATUS
      // bit 2 reads 0 again below.
      reg_read(REG_STATUS, status);
      if (status[2] !== 1'b1)
        fail($sformatf("STATUS %h while discarding after a run failed by CRC, bit 2 low", status));
      write_summary(32'h0000_000F);
      reg_read(REG_STATUS, status);
      if (status !== {4'h0, 12'(host_acked), 14'h0000, 2'b01})
        fail($sformatf("STATUS %h while discarding, expected %h", status,
                       {4'h0, 12'(host_acked), 14'h0000, 2'b01}));
      wait_requests(prior + 4);

      // timeouts of 1 and 2, then 0, which acts as 1
      for (int n = 0; n < 3; n++) begin
        set_timeout((n + 1) % 3);
        prior = requests_seen;
        wait_requests(prior + 20);
      end
      set_timeout(200);
      prior = requests_seen;
      wait_requests(prior + 2);
      host_ignore = 0;
      quiesce();

      // Host window full while the receiver discards after a corrupted flit.
      // Few flits carry a read, since commands would run out of credits
      // first. The host answers the request and its repeat late, so the
      // second replay flit arrives after the receiver has moved on and must
      // be dropped, and the flit after it is a sequence gap.
      set_profile(4, 0, 50, 100);
      set_timeout(100);
      prior_stray  = model.stray_replays;
      host_backlog = HOST_WINDOW + 8;
      host_ignore  = 1000000;
      add_fault(build_random_run(), FAULT_FLIP, $urandom_range(511));
      traffic(HOST_WINDOW + 200);
      waited = 0;
      while (host_sent_max - host_acked < HOST_WINDOW && waited < 40000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(300);
      if (host_sent_max - host_acked != HOST_WINDOW || host_sent != host_sent_max || model.s.mode != RX_SEARCH)
        fail($sformatf("host window not held full: %0d flits unacknowledged, receiver in %s",
                       host_sent_max - host_acked, model.s.mode.name()));
      prior             = requests_seen;
      host_reply_delay  = 150;
      host_slow_replies = 2;
      host_ignore       = 0;
      quiesce(60000);
      host_backlog = 1024;
      if (model.stray_replays == prior_stray)
        fail("no replay flit arrived after the receiver had moved on");
      if (requests_seen - prior < 3)
        fail($sformatf("%0d replay requests around the late replay flits, expected at least 3",
                       requests_seen - prior));
      info($sformatf("full window: %0d stray replay flits dropped, %0d requests", model.stray_replays - prior_stray,
                     requests_seen - prior));
      set_timeout(TIMEOUT_RESET);
      set_profile(50, 40, 50);

      traffic(200);
      check_registers();
      check_credits();
    endtask

    // -- proto ----------------------------------------------------------------
    task run_proto();
      cmd_t        read_cmd, write_cmd, bad_cmd;
      logic [31:0] data;
      logic [63:0] packet;
      logic [7:0]  address;
      logic [7:0]  node;
      int          prior;
      logic [1:0]  status;
      bit          replied;

      watchdog_ns = 40000.0;
      power_up();
      set_ready(100, 100, 100);
      set_profile(50, 40, 50);
      traffic(40);
      quiesce();

      // ERROR_SUMMARY bit 2 of a malformed control flit
      malformed_flit();
      expect_summary(4'b0100, "after a malformed control flit");
      error_case(1, 1, FAULT_FLIP);
      error_case(2, 2, FAULT_SEQ);
      write_summary(32'h0000_0004);
      expect_summary(4'b0011, "after bit 2 was cleared");
      malformed_flit();
      expect_summary(4'b0111, "after a second malformed control flit");
      clear_summary_bits(4'b0111, "after malformed control flits");

      // each kind of malformed control flit, each followed by ordinary runs
      for (int round = 0; round < 3; round++) begin
        read_cmd  = make_cmd(OP_READ,    1'b0, 8'($urandom()), random_address());
        write_cmd = make_cmd(OP_WRITE,   1'b0, 8'($urandom()), random_address());
        bad_cmd   = make_cmd(OP_UNKNOWN, 1'($urandom_range(1)), 8'($urandom()), random_address());
        void'(build_run(bad_cmd, read_cmd, 0));
        void'(build_write_run(1));
        void'(build_run(write_cmd, bad_cmd, 1));
        void'(build_write_run(2));
        void'(build_run(write_cmd, '0, 0));
        void'(build_run(write_cmd, '0, 2));
        void'(build_write_run(3));
        void'(build_run(read_cmd, read_cmd, 3));
        void'(build_run(write_cmd, write_cmd, 1));
        void'(build_run(make_cmd(OP_WRITE, 1'b1, 8'h11, random_address()),
                        make_cmd(OP_WRITE, 1'b1, 8'h22, random_address()), 5 + round));
        void'(build_write_run(4));
        void'(build_run(read_cmd, '0, 0, 2'b00));
        void'(build_run(write_cmd, '0, 1, 2'b11));
        void'(build_random_run());
        quiesce();
        check_credits();
      end

      // sixteen malformed flits back to back
      prior = protos_seen;
      for (int n = 0; n < 16; n++)
        void'(build_run(make_cmd(OP_UNKNOWN, 1'b0, 8'(n), random_address()), '0, 0));
      void'(build_random_run());
      quiesce();
      if (protos_seen - prior != 16) fail($sformatf("%0d protocol errors seen of 16", protos_seen - prior));
      reg_expect(REG_PROTOCOL_ERRORS);
      reg_write(REG_PROTOCOL_ERRORS, $urandom());
      reg_expect(REG_PROTOCOL_ERRORS);

      // the data flits of a malformed flit are dropped again when replayed
      for (int n = 1; n <= 4; n++) begin
        write_cmd = make_cmd(OP_WRITE, 1'b0, 8'($urandom()), random_address());
        void'(build_run(write_cmd, '0, (n == 1) ? 2 : n));
        add_fault(build_write_run(1), FAULT_FLIP, $urandom_range(511));
        void'(build_random_run());
        quiesce();
      end

      traffic(100);
      check_registers();
      check_credits();

      // register map
      reg_expect(REG_ID);
      reg_write(REG_ID, 32'h1234_5678);
      reg_expect(REG_ID);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS);
      foreach (data[bit_index]) begin
        reg_write(REG_SCRATCH, 32'h1 << bit_index);
        reg_expect(REG_SCRATCH);
      end
      reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
      reg_expect(REG_SCRATCH);
      reg_write(REG_SCRATCH, 32'hA5A5_5A5A);
      reg_expect(REG_SCRATCH);
      reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_1234);
      reg_expect(REG_REPLAY_TIMEOUT);
      reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0000);
      reg_expect(REG_REPLAY_TIMEOUT);
      reg_write(REG_REPLAY_TIMEOUT, {16'h0, TIMEOUT_RESET});
      for (int address = REG_CRC_ERRORS; address < NUM_REGS; address++) begin
        reg_expect(8'(address));
        reg_write(8'(address), $urandom());
        reg_expect(8'(address));
      end

      // ERROR_SUMMARY at 8'h0C answers with status 0, and bits 31:4 read 0
      malformed_flit();
      reg_read(REG_ERROR_SUMMARY, data);
      if (data !== model.reg_read(REG_ERROR_SUMMARY) || data[31:4] !== 28'h0)
        fail($sformatf("ERROR_SUMMARY reads %h, expected %h", data, model.reg_read(REG_ERROR_SUMMARY)));
      write_summary(32'hFFFF_FFFB);
      expect_summary(4'b0100, "after a write of every bit but bit 2");
      write_summary(32'hFFFF_FFFF);
      expect_summary(4'b0000, "after a write of every bit");

      for (int n = 0; n < 12; n++) begin
        case (n)
          0: address = 8'h0D;
          1: address = 8'h0F;
          2: address = 8'h10;
          3: address = 8'h80;
          4: address = 8'hFF;
          default: address = 8'($urandom_range(NUM_REGS, 255));
        endcase
        reg_read(address, data, RING_NO_REGISTER);
        reg_write(address, $urandom(), RING_NO_REGISTER);
      end
      for (int address = 0; address < NUM_REGS; address++) reg_expect(8'(address));

      // packets for other nodes and replies pass unchanged
      for (int n = 0; n < 24; n++) begin
        node = 8'($urandom());
        if (node == NODE_ID) node = node + 1'b1;
        packet = {$urandom(), $urandom()};
        case (n % 3)
          0: packet[47:40] = node;
          1: begin packet[49] = 1'b1; packet[47:40] = NODE_ID; end
          default: begin packet[49] = 1'b1; packet[47:40] = node; end
        endcase
        ring_post(packet);
        repeat (3) @(posedge ring_clk);
      end

      // a packet arriving during this node's own access
      for (int n = 0; n < 4; n++) begin
        fork
          begin
            ring_access(1'b0, REG_ID, '0, status, data, replied);
            if (!replied || status != RING_DONE || data !== ID_VALUE)
              fail("ID read with a packet passing during the access failed");
          end
          begin
            repeat (1 + n) @(posedge ring_clk);
            node = 8'($urandom());
            if (node == NODE_ID) node = node + 1'b1;
            packet = {$urandom(), $urandom()};
            packet[49] = 1'b0;
            packet[47:40] = (n == 3) ? NODE_ID : node;
            ring_post(packet, 1'b1);
          end
        join
        repeat (24) @(posedge ring_clk);
      end
      for (int address = 0; address < NUM_REGS; address++) reg_expect(8'(address));
    endtask

    // -- full -----------------------------------------------------------------
    task expect_count(logic [7:0] address, int count, string when);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== 32'(count) || model.reg_read(address) !== 32'(count))
        fail($sformatf("%s reads %0d %s, expected %0d (model %0d)", reg_name(address), data, when,
                       count, model.reg_read(address)));
    endtask

    // Every slot in use behind a stalled sch_wd, then the first data flit of
    // a write run sent without a slot. The run then fails at its closing flit
    // by CRC or by a gap, or is cut by a replay flit in place of its second
    // data flit. That replay flit finds no slot either and is no overrun.
    task overrun_run(run_end_e ending);
      int    filled = 0;
      int    opener;
      int    closer;
      int    waited = 0;
      int    prior;
      int    prior_flits;
      string when = $sformatf("after a run with an overrun ended by %s", ending.name());

      reg_write(REG_OVERRUNS,   $urandom());
      reg_write(REG_CRC_ERRORS, $urandom());
      reg_write(REG_SEQ_GAPS,   $urandom());

      set_ready(100, 100, 0);
      while (filled < NUM_SLOTS) begin
        void'(build_write_run(4));
        filled += 4;
      end
      opener = build_write_run((ending == END_REPLAY) ? 2 : 1);
      closer = build_run('0, '0);
      if (ending == END_CRC) add_fault(closer, FAULT_FLIP, $urandom_range(511));
      if (ending == END_GAP) add_fault(closer, FAULT_SEQ, 1 + $urandom_range(40));

      while (!(host_sent == opener + 1 && host_wr_credit == 0 && !tx_busy) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 5000) fail($sformatf("host did not stop at data flit %0d without a credit", (opener + 1) % 4096));
      wait_cycles(100);

      prior       = requests_seen;
      prior_flits = replay_flits;
      if (ending == END_REPLAY) host_voluntary_at = opener + 2;
      host_force = 1;
      if (ending == END_REPLAY) begin
        wait_cycles(200);
        if (replay_flits == prior_flits) fail("replay flit after a data flit without a slot was not sent");
      end else begin
        wait_requests(prior + 1);
        wait_cycles(50);
      end
      set_ready(100, 100, 100);
      quiesce();
      check_credits();

      if (ending == END_REPLAY && requests_seen != prior)
        fail($sformatf("%0d replay requests after a run cut by a replay flit", requests_seen - prior));
      expect_count(REG_OVERRUNS,   1, when);
      expect_count(REG_CRC_ERRORS, (ending == END_CRC) ? 1 : 0, when);
      expect_count(REG_SEQ_GAPS,   (ending == END_GAP) ? 1 : 0, when);
    endtask

    // -----------------------------------------------------------------------
    // Write-data slot counts
    // -----------------------------------------------------------------------
    // Waits until the host has sent its flits up to index, with no write
    // credit left.
    task wait_host_at(int index, string what);
      int waited = 0;
      while (!(host_sent == index && host_wr_credit == 0 && !tx_busy) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 5000) fail($sformatf("host did not stop at %s without a credit", what));
      wait_cycles(100);
    endtask

    // Runs that fail by CRC while sch_wd drains a backlog at random, so that
    // slots are freed between each commit and the rollback that follows it,
    // and at some commits too
    task slot_drain_failures();
      int closer;
      int prior;

      set_ready(100, 100, 0);
      for (int n = 0; n < 40; n++) void'(build_write_run(4));
      wait_sent();
      wait_cycles(50);
      set_ready(100, 100, 50);
      for (int n = 0; n < 24; n++) begin
        prior = requests_seen;
        void'(build_write_run(n % 5));
        closer = build_write_run((n + 2) % 5);
        add_fault(closer, FAULT_FLIP, $urandom_range(511));
        wait_requests(prior + 1);
      end
      quiesce();
      check_credits();
    endtask

    // Replay flit with another number in place of the second data flit of a
    // two-write run, as in run errors, but moving on by 33 slots a case so
    // that the slot handed back takes every value of its low three bits
    task slot_stray_offsets();
      int opener;
      int prior;
      int prior_requests;

      for (int n = 0; n < 8; n++) begin
        prior          = model.stray_replays;
        prior_requests = requests_seen;
        opener = build_run(make_cmd(OP_WRITE, 1'b0, 8'($urandom()), random_address()),
                           make_cmd(OP_WRITE, 1'b0, 8'($urandom()), random_address()),
                           -1, TYPE_CONTROL, 1);
        host_bogus_at = opener + 2;
        void'(build_run(make_cmd(OP_WRITE, 1'b0, 8'($urandom()), random_address()), '0));
        for (int run = 0; run < 10; run++) void'(build_write_run(3));
        void'(build_write_run(1));
        quiesce();
        if (model.stray_replays != prior + 1)
          fail($sformatf("%0d replay flits with another number dropped in a cut run, expected 1",
                         model.stray_replays - prior));
        if (requests_seen != prior_requests)
          fail("run cut by a replay flit with another number failed at its closing flit");
      end
    endtask

    // Every slot taken behind a stalled sch_wr with the host on its credits.
    // A slot count left too high by an earlier step overruns here, and one
    // left too low has already wrapped round when the buffer drained. No
    // write command is transferred, so no slot is read ahead into sch_wd.
    task slot_fill_check();
      int prior = requests_seen;

      set_ready(100, 0, 0);
      for (int n = 0; n < NUM_SLOTS / 4; n++) void'(build_write_run(4));
      wait_sent();
      wait_cycles(100);
      if (requests_seen != prior)
        fail($sformatf("%0d replay requests with every slot taken on credits", requests_seen - prior));
      reg_expect(REG_OVERRUNS);
    endtask

    // With every slot committed and none read, a replay flit at the first
    // data position is followed at once by a data flit that finds no slot.
    // Then, with one slot free, the first data flit is corrupted and the
    // replay flit sends it again into that slot in the cycle the replay flit
    // is taken.
    task slot_full_replays();
      int last;
      int prior_flits;

      last = build_write_run(4);
      wait_host_at(last + 1, "the first data flit of a run");
      prior_flits       = replay_flits;
      host_voluntary_at = host_sent;
      host_force        = 1;
      wait_cycles(200);
      if (replay_flits == prior_flits) fail("replay flit with every slot committed was not sent");
      set_ready(100, 100, 100);
      quiesce();
      check_credits();

      set_ready(100, 100, 0);
      for (int n = 0; n < NUM_SLOTS / 4 - 1; n++) void'(build_write_run(4));
      void'(build_write_run(3));
      last = build_write_run(4);
      add_fault(last + 1, FAULT_FLIP, $urandom_range(511));
      wait_host_at(last + 2, "the second data flit of a run");
      prior_flits       = replay_flits;
      host_voluntary_at = host_sent;
      wait_cycles(200);
      if (replay_flits == prior_flits) fail("replay flit with one slot free was not sent");
      set_ready(100, 100, 100);
      quiesce();
      check_credits();
    endtask

    // The cut runs of slot_stray_offsets leave writes naming slots ahead of
    // their data, which sch_wd then reads ahead, so they come after the full
    // buffer replays.
    task slot_count_checks();
      slot_drain_failures();
      slot_fill_check();
      slot_full_replays();
      slot_stray_offsets();
      slot_fill_check();
      set_ready(100, 100, 100);
      check_registers();
      check_credits();
    endtask

    task run_full();
      int start;
      int credits_before;
      int stalled;
      int prior;
      int prior_flits;
      int filled;
      int slots;
      int last;
      int waited;

      watchdog_ns = 60000.0;
      power_up();

      // staging entries fill behind a full read queue, one read a flit
      set_ready(0, 0, 0);
      set_profile(100, 0, 50, 100);
      start          = host_built;
      credits_before = cmd_credits_seen;
      traffic(2000);
      stalled = 0;
      while (stalled < 300) begin
        @(posedge clk);
        if (host_cmd_credit == 0 && !tx_busy && frm_cmd_credit !== 1'b1) stalled++;
        else stalled = 0;
      end
      gen_flits = 0;
      if (cmd_credits_seen - credits_before != QUEUE_DEPTH)
        fail($sformatf("%0d staging entries freed with the read queue stalled, expected %0d",
                       cmd_credits_seen - credits_before, QUEUE_DEPTH));
      if (host_acked - start != NUM_ENTRIES + QUEUE_DEPTH)
        fail($sformatf("%0d flits taken with the read queue stalled, expected %0d",
                       host_acked - start, NUM_ENTRIES + QUEUE_DEPTH));
      if (sch_rd_valid !== 1'b1 || sch_wr_valid !== 1'b0 || sch_wd_valid !== 1'b0)
        fail("scheduler valids wrong with the staging buffer full");

      // one more command flit without a credit overruns the staging buffer
      prior = requests_seen;
      if (host_sent == host_built) void'(build_random_run());
      host_force = 1;
      wait_requests(prior + 1);
      if (model.regs[REG_OVERRUNS] != 1) fail("staging overrun not predicted");
      wait_cycles(50);
      set_ready(100, 100, 100);
      quiesce();
      check_credits();
      expect_summary(4'b1000, "after a staging overrun");
      write_summary(32'h0000_0008);
      expect_summary(4'b0000, "after bit 3 was cleared");

      // full write queue and 256 slots
      set_ready(100, 0, 0);
      start          = host_built;
      credits_before = cmd_credits_seen;
      for (int n = 0; n <= NUM_SLOTS; n++)
        void'(build_run(make_cmd(OP_WRITE, 1'b0, 8'(n), random_address()), '0));
      stalled = 0;
      while (stalled < 300) begin
        @(posedge clk);
        if (host_wr_credit == 0 && !tx_busy && frm_cmd_credit !== 1'b1) stalled++;
        else stalled = 0;
      end
      if (cmd_credits_seen - credits_before != QUEUE_DEPTH)
        fail($sformatf("%0d staging entries freed with the write queue stalled, expected %0d",
                       cmd_credits_seen - credits_before, QUEUE_DEPTH));
      if (host_sent != host_built - 1 || host_wr_credit != 0)
        fail($sformatf("host stopped at %0d of %0d flits with %0d write credits", host_sent - start,
                       host_built - start, host_wr_credit));

      // the data flit of write 257 has no slot
      prior = requests_seen;
      void'(build_run('0, '0));
      host_force = 1;
      wait_requests(prior + 1);
      if (model.regs[REG_OVERRUNS] != 2) fail("slot overrun not predicted");
      wait_cycles(50);
      set_ready(100, 30, 100);
      quiesce();
      check_credits();
      expect_summary(4'b1000, "after a slot overrun");

      // write queue near full and popped once every few cycles, two writes a
      // flit, so the second write of an entry waits while later entries queue
      set_ready(100, 0, 100);
      for (int n = 0; n < 48; n++)
        void'(build_run(make_cmd(OP_WRITE, 1'b0, 8'(2 * n), random_address()),
                        make_cmd(OP_WRITE, 1'b0, 8'(2 * n + 1), random_address())));
      wait_sent();
      wait_cycles(200);
      for (int n = 0; n < 120; n++) begin
        @(negedge clk) wr_ready_pct = 100;
        @(negedge clk) wr_ready_pct = 0;
        repeat (n % 7) @(negedge clk);
      end
      set_ready(100, 100, 100);
      quiesce();
      check_credits();

      // Every slot in use behind a stalled sch_wd, then a replay flit in place
      // of each data flit of a four-slot run in turn. It takes no slot, so it
      // is no overrun and fails no run.
      for (int position = 0; position < MAX_RUNLEN; position++) begin
        set_ready(100, 100, 0);
        prior  = requests_seen;
        filled = 0;
        while (filled < NUM_SLOTS - position) begin
          slots = (NUM_SLOTS - position - filled < 4) ? NUM_SLOTS - position - filled : 4;
          void'(build_write_run(slots));
          filled += slots;
        end
        last   = build_write_run(4);
        waited = 0;
        while (!(host_sent == last + 1 + position && host_wr_credit == 0 && !tx_busy) && waited < 5000) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 5000) fail($sformatf("host did not stop at data flit %0d without a credit", position));
        wait_cycles(100);
        prior_flits       = replay_flits;
        host_voluntary_at = host_sent;
        wait_cycles(200);
        if (replay_flits == prior_flits) fail("replay flit in place of a data flit was not sent");
        reg_expect(REG_OVERRUNS);
        set_ready(100, 100, 100);
        quiesce();
        if (requests_seen != prior)
          fail($sformatf("replay flit at data position %0d with every slot in use failed the run", position));
        check_credits();
      end

      // an overrun in runs that fail by CRC, by a gap, or are cut by a replay flit
      expect_summary(4'b1000, "after replay flits at data positions with every slot in use");
      write_summary(32'h0000_0008);
      overrun_run(END_CRC);
      expect_summary(4'b1001, "after an overrun in a run failed by CRC");
      write_summary(32'h0000_0008);
      overrun_run(END_GAP);
      expect_summary(4'b1011, "after an overrun in a run failed by a gap");
      write_summary(32'h0000_0008);
      overrun_run(END_REPLAY);
      expect_summary(4'b1011, "after an overrun in a run cut by a replay flit");

      // every bit set, then cleared one at a time
      malformed_flit();
      expect_summary(4'b1111, "after a malformed control flit");
      clear_summary_bits(4'b1111, "after each kind of event");

      // long stalls with the host keeping to its credits
      set_profile(50, 40, 50);
      for (int round = 0; round < 6; round++) begin
        set_ready((round % 3 == 0) ? 0 : 100, (round % 3 == 1) ? 0 : 100, (round % 3 == 2) ? 0 : 100);
        prior = requests_seen;
        traffic(500);
        wait_cycles(1500);
        set_ready(100, 100, 100);
        quiesce();
        if (requests_seen != prior) fail("replay request while the host kept to its credits");
      end
      check_registers();
      check_credits();
    endtask

    // -- wrap -----------------------------------------------------------------
    task run_wrap();
      int prior;
      bit armed = 1'b0;

      watchdog_ns = 120000.0;
      phy_period  = clk_period;
      power_up();
      set_ready(100, 100, 100);

      // slots and staging entries around several times
      set_profile(40, 50, 60);
      traffic(1500);
      quiesce();

      // sequence numbers around several times, with replays across the wrap
      set_profile(100, 0, 50);
      add_fault(4095, FAULT_FLIP, $urandom_range(511));
      add_fault(8192, FAULT_FLIP, $urandom_range(511));
      add_fault(12287, FAULT_SEQ, 1);
      prior = requests_seen;
      traffic(16000);
      quiesce(200000);
      if (requests_seen - prior != 3) fail($sformatf("%0d replay requests across the sequence wrap, expected 3",
                                                      requests_seen - prior));

      // order numbers around, with a replay close to the wrap
      while (int'(model.s.reads + model.s.writes) < 65536 + 2000) begin
        traffic(400);
        while (gen_flits > 0) @(posedge clk);
        if (!armed && int'(model.s.reads + model.s.writes) > 65536 - 1600) begin
          armed = 1'b1;
          add_fault(host_built + 300, FAULT_FLIP, $urandom_range(511));
        end
      end
      quiesce(200000);
      check_registers();
      check_credits();
      slot_count_checks();
    endtask

    // -- reset_core -----------------------------------------------------------
    task run_reset_core();
      real         width;
      real         phase;
      logic [31:0] data;
      logic [1:0]  status;
      bit          replied;
      int          prior;
      int          prior_reads;
      int          prior_protos;
      int          wait_ns;
      flit_t       stale_replay;
      flit_t       stale_control;
      int          stale_delay[5];

      watchdog_ns = 120000.0;
      power_up();
      set_ready(90, 90, 90);
      set_profile(50, 40, 50);

      // short and long core resets at many phases against phy_clk
      for (int n = 0; n < 50; n++) begin
        traffic(60);
        #(40.0 + $urandom_range(80));
        @(posedge phy_clk);
        phase = ps(phy_period * real'(n) / 50.0 + 0.003);
        width = ps(0.5 + 19.5 * real'((n * 37) % 50) / 49.0);
        #(phase);
        pulse_core_reset(width);
        wait_link();
        traffic(30);
      end
      gen_flits = 0;
      quiesce();

      // resets 100 ps after a clock edge during handshakes
      set_ready(60, 60, 60);
      for (int n = 0; n < 8; n++) begin
        traffic(100000);
        wait_cycles(200);
        while (!(sch_rd_valid === 1'b1 || sch_wr_valid === 1'b1 || sch_wd_valid === 1'b1)) @(posedge clk);
        @(posedge clk);
        #0.1;
        drive_rst_n(1'b0);
        wait_cycles(3 + n);
        #0.3;
        drive_rst_n(1'b1);
        wait_link();
      end
      gen_flits = 0;
      set_ready(100, 100, 100);
      quiesce();

      // a core reset clears ERROR_SUMMARY
      write_summary(32'h0000_000F);
      overrun_run(END_CRC);
      error_case(1, 1, FAULT_SEQ);
      malformed_flit();
      expect_summary(4'b1111, "before a core reset");
      pulse_core_reset(3.0);
      wait_cycles(100);
      expect_summary(4'b0000, "during the link restart after a core reset");
      wait_link();

      // ring accesses during a core reset, then one in the first ring cycle
      // after the reset ends, at several phases of the release
      reg_write(REG_SCRATCH, 32'hC0DE_0001);
      host_restart_delay = 4000;
      for (int n = 0; n < 6; n++) begin
        drive_rst_n(1'b0);
        #30.0;
        if (n == 0) begin
          reg_read(REG_ID, data, RING_IN_RESET);
          reg_write(REG_SCRATCH, 32'h5555_AAAA, RING_IN_RESET);
          reg_read(REG_SCRATCH, data, RING_IN_RESET);
          reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0010, RING_IN_RESET);
          reg_read(REG_ERROR_SUMMARY, data, RING_IN_RESET);
          reg_write(REG_ERROR_SUMMARY, 32'h0000_000F, RING_IN_RESET);
        end
        @(posedge ring_clk);
        ring_post(ring_packet(1'b0, 1'b0, NODE_ID, REG_STATUS, '0));
        #(2.0 + real'(n)) drive_rst_n(1'b1);
        @(posedge ring_clk);
        while (ring_await) @(posedge ring_clk);
        if (!ring_got || ring_reply[51:50] != RING_DONE || ring_reply[31:0] !== 32'h0000_0003)
          fail($sformatf("STATUS read arriving %0.1f ns after rst_n rose: reply %h",
                         8.0 - real'(n), ring_reply));
      end

      // link restart requested, no replay request meanwhile
      prior = requests_seen;
      for (int n = 0; n < 4; n++) begin
        reg_expect(REG_STATUS);
        reg_expect(REG_SCRATCH);
        reg_expect(REG_REPLAY_TIMEOUT);
        reg_expect(REG_ID);
        wait_cycles(300);
      end
      if (frm_link_restart !== 1'b1) fail("frm_link_restart fell without replay flit 0");
      host_restart_delay = 8;
      wait_link();
      if (requests_seen != prior) fail("replay request while frm_link_restart was high");
      traffic(100);
      quiesce();

      // Replay flit 0 and a control flit with a read, sent before a core reset
      // and arriving after it, across the reset and then up to 60 cycles
      // before the guard time ends. Neither may be taken, and the restart
      // ends on one of the host's repeated replay flits after the guard time.
      stale_delay = '{0, 10, 150, 350, int'(TIMEOUT_RESET) - 60};
      for (int n = 0; n < 5; n++) begin
        stale_replay  = make_replay(12'd0, 3'd0);
        stale_control = make_control(make_cmd(OP_READ, 1'b0, 8'(n), random_address()), '0,
                                     12'd0, 3'd0, CRC_INIT);
        traffic(40);
        quiesce();
        prior       = acks_seen;
        prior_reads = reads_done;
        if (n != 0) begin
          pulse_core_reset(3.0);
          while (core_up < 2) @(posedge clk);
          wait_cycles(stale_delay[n]);
        end
        @(negedge phy_clk);
        while (tx_busy) @(negedge phy_clk);
        script_valid = '{1'b1, 1'b1, 1'b1, 1'b1};
        script_data  = '{stale_replay.w0, stale_replay.w1, stale_control.w0, stale_control.w1};
        if (n == 0) begin
          @(negedge phy_clk);
          pulse_core_reset(3.0);
        end
        while (script_valid.size() != 0) @(posedge phy_clk);
        wait_cycles(30);
        if (frm_link_restart !== 1'b1 || acks_seen != prior || reads_done != prior_reads)
          fail($sformatf("replay flit 0 and control flit from before a core reset taken %0d cycles after its release (frm_link_restart %b, %0d acks, %0d reads)",
                         cycle - release_cycle, frm_link_restart, acks_seen - prior, reads_done - prior_reads));
        wait_link();
        if (cycle - release_cycle > model.timeout_cycles() + 250)
          fail($sformatf("link restart ended %0d cycles after the core reset's release", cycle - release_cycle));
        if (host_restart_flits < 2)
          fail($sformatf("host sent %0d restart replay flits, expected repeats during the guard time",
                         host_restart_flits));

        // the restart replay flit twice more, before any control flit
        prior        = acks_seen;
        prior_protos = protos_seen;
        wait_cycles(20);
        @(negedge phy_clk);
        while (tx_busy) @(negedge phy_clk);
        script_valid = '{1'b1, 1'b1, 1'b1, 1'b1};
        script_data  = '{stale_replay.w0, stale_replay.w1, stale_replay.w0, stale_replay.w1};
        while (script_valid.size() != 0) @(posedge phy_clk);
        wait_cycles(30);
        if (acks_seen != prior || protos_seen != prior_protos)
          fail("replay flit 0 repeated after the link restart was taken as a control flit");
        traffic(20);
      end
      quiesce();

      // ring access crossing when a core reset begins
      for (int n = 0; n < 8; n++) begin
        reg_write(REG_SCRATCH, 32'h0000_1234 + n);
        // The reset begins after the request has arrived, so the read is
        // either done before it or answered with status 1.
        fork
          begin
            ring_access(1'b0, REG_SCRATCH, '0, status, data, replied);
            if (!replied)
              fail("ring access meeting a core reset was not answered");
            else if (status == RING_DONE && data !== 32'h0000_1234 + n)
              fail($sformatf("SCRATCH read %h with status 0, core reset %0.1f ns wide from %0.1f ns after the request arrived",
                             data, 1.0 + 3.0 * n, 0.5 + 4.0 * n));
            else if (status != RING_DONE && status != RING_IN_RESET)
              fail($sformatf("ring access meeting a core reset answered with status %0d", status));
          end
          begin
            wait (ring_await);
            @(posedge ring_clk);
            #(0.5 + 4.0 * n);
            pulse_core_reset(1.0 + 3.0 * n);
          end
        join
        wait_link();
      end

      // core reset while a replay is awaited
      host_ignore = 1000;
      prior = requests_seen;
      void'(build_write_run(2));
      add_fault(build_random_run(), FAULT_FLIP, $urandom_range(511));
      wait_requests(prior + 1);
      wait_cycles(20);
      pulse_core_reset(3.0);
      wait_link();

      // a second core reset during the restart
      host_restart_delay = 600;
      pulse_core_reset(2.0);
      wait_cycles(200);
      pulse_core_reset(7.0);
      host_restart_delay = 8;
      wait_link();

      // Core resets between two clk edges while staging entries drain behind
      // a stalled read queue and malformed flits return their command credits.
      // Each reset falls in a cycle that strobes frm_proto_err, to meet a
      // returned credit. No credit owed before it may be strobed after it.
      for (int n = 0; n < 32; n++) begin
        set_ready(0, 100, 100);
        for (int k = 0; k < 64; k++)
          void'(build_run(make_cmd(OP_READ, 1'b0, 8'(k), random_address()), '0));
        wait_sent();
        wait_cycles(40);
        for (int k = 0; k < 30; k++)
          void'(build_run(make_cmd(OP_UNKNOWN, 1'b0, 8'(k), random_address()), '0, 0));
        wait_cycles(12);
        set_ready(100, 100, 100);
        wait_cycles(24 + n % 16);
        @(negedge clk);
        while (frm_proto_err !== 1'b1) @(negedge clk);
        pulse_core_reset(0.2);
        wait (!host_link_up);
        wait_link();
      end

      ring_access_core_flicker();
      ring_reset_before_reply();
      traffic(200);
      check_registers();
      check_credits();
      if (restart_checked == 0) fail("no link restart was timed against its bound");
      restart_report();
    endtask

    // -- reset_phy ------------------------------------------------------------
    // A PHY reset on an idle link, low at exactly low_edges rising edges of
    // phy_clk (edges 1 to low_edges), with a replay flit for the next number
    // scripted around it. Late: its words at edges low_edges + 3 and + 4, the
    // first two after the release has taken effect, so it must be taken and
    // the request not repeated. Early: word 0 at the last edge with phy_rst_n
    // low and word 1 at edge low_edges + 3, with none between, so it must not
    // be taken and the request repeats.
    task phy_reset_replay(int low_edges, bit early);
      flit_t       replay;
      logic [31:0] status;
      int          prior;
      int          waited;

      quiesce();
      replay      = make_replay(12'(host_acked), 3'd0);
      prior       = requests_seen;
      host_ignore = 1;

      @(negedge phy_clk);
      for (int edge_index = 1; edge_index <= low_edges + 2; edge_index++) begin
        script_valid.push_back(early ? edge_index == low_edges : 1'b1);
        script_data.push_back(early ? replay.w0 : random_word());
      end
      if (!early) begin
        script_valid.push_back(1'b1);
        script_data.push_back(replay.w0);
      end
      script_valid.push_back(1'b1);
      script_data.push_back(replay.w1);

      @(negedge phy_clk);
      drive_phy_rst_n(1'b0);
      repeat (low_edges) @(negedge phy_clk);
      drive_phy_rst_n(1'b1);

      wait_requests(prior + 1);
      waited = 0;
      while (requests_seen == prior + 1 && waited < model.timeout_cycles() + 100) begin
        @(posedge clk);
        waited++;
      end
      if (early) begin
        if (requests_seen == prior + 1)
          fail($sformatf("replay flit with word 0 sampled during a PHY reset of %0d edges was taken",
                         low_edges));
      end else begin
        if (requests_seen != prior + 1)
          fail($sformatf("replay flit sent right after a PHY reset of %0d edges was not taken",
                         low_edges));
        reg_read(REG_STATUS, status);
        if (status[0] !== 1'b0 || status[27:16] !== 12'(host_acked))
          fail($sformatf("STATUS %h after the replay flit that followed a PHY reset of %0d edges",
                         status, low_edges));
        // The model saw neither word, so the host sends the flit again.
        host_req_pending = 1'b1;
      end
      host_ignore = 0;
      quiesce();
    endtask

    task run_reset_phy();
      int  prior;
      int  prior_gaps;
      real width;

      watchdog_ns = 40000.0;
      power_up();
      set_ready(90, 90, 90);
      set_profile(50, 40, 50);
      reg_write(REG_SCRATCH, $urandom());
      set_timeout(384);

      // A PHY reset in a run sets ERROR_SUMMARY bit 1 and keeps the others.
      overrun_run(END_CRC);
      malformed_flit();
      expect_summary(4'b1101, "before a PHY reset");
      prior_gaps = int'(model.regs[REG_SEQ_GAPS]);
      prior      = requests_seen;
      traffic(100000);
      #(60.0 + $urandom_range(100));
      pulse_phy_reset(2.0);
      wait_requests(prior + 1);
      gen_flits = 0;
      quiesce();
      if (int'(model.regs[REG_SEQ_GAPS]) != prior_gaps + 1)
        fail("PHY reset in traffic was not predicted as one sequence gap");
      expect_summary(4'b1111, "after a PHY reset in a run");

      // A PHY reset while a replay is awaited counts no gap.
      write_summary(32'h0000_0002);
      prior_gaps  = int'(model.regs[REG_SEQ_GAPS]);
      prior       = requests_seen;
      host_ignore = 1;
      void'(build_write_run(2));
      add_fault(build_random_run(), FAULT_FLIP, $urandom_range(511));
      wait_requests(prior + 1);
      wait_cycles(20);
      pulse_phy_reset(2.0);
      wait_requests(prior + 2);
      host_ignore = 0;
      quiesce();
      if (int'(model.regs[REG_SEQ_GAPS]) != prior_gaps)
        fail("PHY reset while a replay was awaited was predicted as a sequence gap");
      expect_summary(4'b1101, "after a PHY reset while a replay was awaited");
      set_ready(90, 90, 90);

      // PHY resets in mid-traffic
      for (int n = 0; n < 16; n++) begin
        traffic(100000);
        #(60.0 + $urandom_range(100));
        @(posedge phy_clk);
        #(ps(0.1 + phy_period * real'(n) / 16.0));
        prior = requests_seen;
        width  = ps(0.5 + 1.3 * real'(n));
        pulse_phy_reset(width);
        wait_requests(prior + 1);
        gen_flits = 0;
        quiesce();
      end

      // PHY reset released so that the first word taken is word 1 of a flit.
      // The host misses the first request and keeps its stream going, so the
      // receiver must find the boundary itself; the repeated request follows.
      for (int n = 0; n < 6; n++) begin
        traffic(100000);
        wait_cycles(100);
        prior = requests_seen;
        host_ignore = 1;
        drive_phy_rst_n(1'b0);
        repeat (3) @(negedge phy_clk);
        while (!tx_busy) @(negedge phy_clk);
        repeat (n % 2) @(negedge phy_clk);
        drive_phy_rst_n(1'b1);
        wait_requests(prior + 2);
        gen_flits = 0;
        quiesce();
      end

      // words on either side of PHY resets 1 to 3 edges long
      set_timeout(200);
      for (int n = 0; n < 12; n++) begin
        traffic(20 + n);
        phy_reset_replay(1 + n % 3, n % 4 >= 2);
      end
      fifo_count_resets();
      phy_release_replay(4, 2, 1'b0);
      check_registers();
      check_credits();
    endtask

    // -----------------------------------------------------------------------
    // Reset release edges
    // -----------------------------------------------------------------------

    // PHY reset low at low_edges edges, then a replay flit for the next
    // number with word 0 sampled at edge word_edge after phy_rst_n rose
    // and word 1 at the edge after it
    task phy_release_replay(int low_edges, int word_edge, bit taken);
      flit_t replay;
      int    prior;
      int    waited;

      quiesce();
      replay      = make_replay(12'(host_acked), 3'd0);
      prior       = requests_seen;
      host_ignore = 1;

      @(negedge phy_clk);
      for (int edge_index = 1; edge_index < low_edges + word_edge; edge_index++) begin
        script_valid.push_back(1'b0);
        script_data.push_back('0);
      end
      script_valid.push_back(1'b1);
      script_data.push_back(replay.w0);
      script_valid.push_back(1'b1);
      script_data.push_back(replay.w1);

      @(negedge phy_clk);
      drive_phy_rst_n(1'b0);
      repeat (low_edges) @(negedge phy_clk);
      drive_phy_rst_n(1'b1);

      wait_requests(prior + 1);
      waited = 0;
      while (requests_seen == prior + 1 && waited < model.timeout_cycles() + 100) begin
        @(posedge clk);
        waited++;
      end
      if (taken && requests_seen != prior + 1)
        fail($sformatf("replay flit from edge %0d after a PHY reset of %0d edges was not taken (scan_mode %b)",
                       word_edge, low_edges, scan_mode));
      if (!taken && requests_seen == prior + 1)
        fail($sformatf("replay flit from edge %0d after a PHY reset of %0d edges was taken (scan_mode %b)",
                       word_edge, low_edges, scan_mode));
      // The model saw neither word, so the host sends the flit again.
      if (taken) host_req_pending = 1'b1;
      host_ignore = 0;
      quiesce();
    endtask

    // A write sampled at the second ring_clk edge after ring_rst_n rose
    // meets the reset, as the PHY words of the first two edges do, so it is
    // dropped without a reply.
    task ring_release_write();
      logic [31:0] data;
      logic [31:0] written;

      written = ~model.reg_read(REG_SCRATCH);
      drive_ring_rst_n(1'b0);
      fork
        ring_post(ring_packet(1'b0, 1'b1, NODE_ID, REG_SCRATCH, written), 1'b1, 1);
        #25.0 drive_ring_rst_n(1'b1);
      join
      repeat (20) @(posedge ring_clk);
      reg_read(REG_SCRATCH, data);
      if (data !== model.reg_read(REG_SCRATCH))
        fail($sformatf("SCRATCH %h after a write at the second ring_clk edge after ring_rst_n rose, expected %h",
                       data, model.reg_read(REG_SCRATCH)));
    endtask

    // Capture mode, reset synchronizers bypassed
    task capture_resets();
      ring_abort_capture();
      phy_release_replay(4, 1, 1'b1);
    endtask

    // A ring reset in capture mode aborts the access in flight.
    task ring_abort_capture();
      logic [31:0] data;
      logic [31:0] written;
      logic [1:0]  status;
      bit          replied;

      written = ~model.reg_read(REG_SCRATCH);
      fork
        ring_access(1'b1, REG_SCRATCH, written, status, data, replied);
        begin
          wait (ring_await);
          @(posedge ring_clk);
          #0.1 drive_ring_rst_n(1'b0);
          #200.0 drive_ring_rst_n(1'b1);
        end
      join
      if (replied) fail("write answered although a ring reset in capture mode aborted it");
      repeat (4) @(posedge ring_clk);
      reg_read(REG_SCRATCH, data);
      if (data !== model.reg_read(REG_SCRATCH) && data !== written)
        fail($sformatf("SCRATCH %h after a write aborted in capture mode", data));
      model.reg_write(REG_SCRATCH, data);
    endtask

    // Core reset released for less than one clk cycle around ring_clk
    // edges. The release takes effect at the last clk edge before the ring
    // edge and rst_n falls again before the next one, so the ring side sees
    // the core ready at that ring edge while no core flop leaves reset. The
    // core is shown ready at every ring edge but the third after the request
    // arrives, and the access must still be answered with status 1 within
    // 16 ring cycles.
    task ring_access_core_flicker();
      for (int write = 0; write < 2; write++) access_core_flicker(1'(write));
    endtask

    task access_core_flicker(bit write);
      logic [31:0] data;
      logic [31:0] written;
      logic [1:0]  status;
      bit          replied;
      bit          seen;
      realtime     ring_edge;
      realtime     last_clk;
      real         gap_before;
      real         gap_after;

      quiesce();
      written = 32'hC0DE_F000 + 32'(write);
      drive_rst_n(1'b0);

      // A ring edge that falls on a clk edge is avoided. The two clocks drift
      // apart by 1 ps a ring cycle, so one edge 60 ps clear keeps the next
      // 50 clear.
      @(posedge ring_clk);
      ring_edge = $realtime;
      for (int n = 0; n < 200; n++) begin
        ring_edge += ring_period;
        #(ring_edge - 3.5 - $realtime);
        @(posedge clk);
        last_clk = $realtime + clk_period * $floor((ring_edge - $realtime - 0.001) / clk_period);
        if (ring_edge - last_clk > 0.06 && last_clk + clk_period - ring_edge > 0.06) break;
      end

      fork
        ring_access(write, REG_SCRATCH, write ? written : '0, status, data, replied);
        begin
          seen = 1'b0;
          for (int n = 0; n < 40 && !(seen && !ring_await); n++) begin
            ring_edge += ring_period;
            #(ring_edge - 3.5 - $realtime);
            seen |= ring_await;
            if (!(ring_await && ring_cycle + 1 == ring_deadline - 16 + 3)) begin
              @(posedge clk);
              last_clk = $realtime + clk_period * $floor((ring_edge - $realtime - 0.001) / clk_period);
              gap_before = ring_edge - last_clk;
              gap_after  = last_clk + clk_period - ring_edge;
              #(last_clk - 1.5 * clk_period - $realtime) drive_rst_n(1'b1);
              #(ring_edge + gap_after / 2.0 - $realtime) drive_rst_n(1'b0);
              if (gap_before < 0.002 || gap_after < 0.002)
                fail($sformatf("ring_clk edge %0.3f ns too close to a clk edge for a core release", ring_edge));
            end
          end
        end
      join
      if (!replied || status !== RING_IN_RESET)
        fail($sformatf("%s of SCRATCH while the core was shown ready at all but one ring edge: replied %b, status %0d, expected 1",
                       write ? "write" : "read", replied, status));
      #20.0 drive_rst_n(1'b1);
      wait_link();
    endtask

    // Core reset in the ring cycle before the reply is loaded. The core has
    // done the access by then, so the reply must carry status 0 and its data,
    // or status 1. In zero-delay simulation a reply register that changes
    // under the load still gives one of these, so the ring node's reply-hold
    // assertion is what shows such a fault.
    task ring_reset_before_reply();
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0]  status;
      bit          replied;
      bit          write;
      int          load_edge[2];
      int          arrival;
      int          done_count[2];
      int          reset_count[2];
      int          on_edge;
      realtime     ring_edge;
      real         offset;

      quiesce();

      // load edge of a clean read and write, counted from the arrival
      for (int kind = 0; kind < 2; kind++) begin
        value = 32'h5A3C_0F00 + 32'(kind);
        if (kind == 0) reg_write(REG_SCRATCH, value);
        ring_access(1'(kind), REG_SCRATCH, kind == 1 ? value : '0, status, data, replied);
        load_edge[kind] = ring_reply_cycle - 1 - (ring_deadline - 16);
        if (!replied || status !== RING_DONE || data !== value)
          fail($sformatf("clean %s of SCRATCH: replied %b, status %0d, data %h, expected %h",
                         kind == 1 ? "write" : "read", replied, status, data, value));
        if (kind == 1) model.reg_write(REG_SCRATCH, value);
        done_count[kind]  = 0;
        reset_count[kind] = 0;
      end
      on_edge = 0;

      // 24 offsets over the ring cycle, one at each 24th of the clk period
      for (int n = 0; n < 24; n++) begin
        write  = n % 3 == 2;
        value  = {16'hA5C3, 8'(n), 8'(write)};
        offset = (real'(n) + 0.5) * ring_period / 24.0;
        if (!write) reg_write(REG_SCRATCH, value);

        fork
          ring_access(write, REG_SCRATCH, write ? value : '0, status, data, replied);
          begin
            wait (ring_await);
            @(posedge ring_clk);
            ring_edge = $realtime;
            arrival   = ring_deadline - 16;
            #(ring_edge + real'(load_edge[write] - 1) * ring_period + offset - $realtime);
            pulse_core_reset(n % 2 == 0 ? 4.0 : 16.0);
          end
        join

        if (!replied)
          fail($sformatf("%s of SCRATCH with rst_n falling %0.3f ns before its load edge not answered",
                         write ? "write" : "read", ring_period - offset));
        else if (status == RING_DONE && data !== value)
          fail($sformatf("%s of SCRATCH with rst_n falling %0.3f ns before its load edge: status 0 with %h, expected %h",
                         write ? "write" : "read", ring_period - offset, data, value));
        else if (status != RING_DONE && status != RING_IN_RESET)
          fail($sformatf("%s of SCRATCH with rst_n falling %0.3f ns before its load edge answered with status %0d",
                         write ? "write" : "read", ring_period - offset, status));
        if (replied && status == RING_DONE) done_count[write]++;
        if (replied && status == RING_IN_RESET) reset_count[write]++;
        if (replied && ring_reply_cycle - 1 - arrival == load_edge[write]) on_edge++;

        wait_link();
        reg_expect(REG_SCRATCH);
      end

      // Every trial must have met its load edge, or the offsets missed the window
      if (on_edge != 24)
        fail($sformatf("core reset in the ring cycle before the load: %0d of 24 replies loaded at the clean access's edge",
                       on_edge));

      info($sformatf("core reset in the ring cycle before the load: load at ring edge %0d (read) and %0d (write) after arrival; reads %0d with status 0, %0d with status 1; writes %0d with status 0, %0d with status 1; %0d of 24 loaded at that edge",
                     load_edge[0], load_edge[1], done_count[0], reset_count[0], done_count[1],
                     reset_count[1], on_edge));
    endtask

    // -- reset_ring -----------------------------------------------------------
    task run_reset_ring();
      logic [31:0] data;
      logic [1:0]  status;
      bit          replied;

      watchdog_ns = 30000.0;
      power_up();
      set_ready(90, 90, 90);
      set_profile(50, 40, 50);
      reg_write(REG_SCRATCH, $urandom());
      set_timeout(384);
      traffic(200);
      quiesce();

      // every ERROR_SUMMARY bit set ahead of the ring resets
      overrun_run(END_GAP);
      error_case(1, 1, FAULT_FLIP);
      malformed_flit();
      expect_summary(4'b1111, "before a ring reset");
      set_ready(90, 90, 90);

      // ring reset with no access
      drive_ring_rst_n(1'b0);
      #25.0 drive_ring_rst_n(1'b1);
      ring_access(1'b0, REG_SCRATCH, '0, status, data, replied, 2);
      if (!replied || status != RING_DONE || data !== model.reg_read(REG_SCRATCH))
        fail("read in the first ring cycle after a ring reset failed");
      expect_summary(4'b1111, "after a ring reset");

      // ring reset aborting an access in flight
      for (int n = 0; n < 6; n++) begin
        fork
          ring_access(1'b1, REG_SCRATCH, 32'hBEEF_0000 + n, status, data, replied);
          begin
            wait (ring_await);
            repeat (1 + n) @(posedge ring_clk);
            #0.1 drive_ring_rst_n(1'b0);
            #(15.0 + 3.0 * n) drive_ring_rst_n(1'b1);
          end
        join
        repeat (24) @(posedge ring_clk);
        reg_read(REG_SCRATCH, data);
        if (data !== model.scratch && data !== 32'hBEEF_0000 + n)
          fail($sformatf("SCRATCH %h after an aborted write", data));
        model.reg_write(REG_SCRATCH, data);
      end

      // ring reset 100 ps after the edge that starts a reply
      for (int n = 0; n < 4; n++) begin
        fork
          begin
            ring_access(1'b0, REG_ID, '0, status, data, replied);
          end
          begin
            wait (ring_await);
            while (ring_await) begin
              @(posedge ring_clk);
              #0.1;
              if (ring_out_valid === 1'b1) begin
                drive_ring_rst_n(1'b0);
                #12.0 drive_ring_rst_n(1'b1);
              end
            end
          end
        join
        repeat (24) @(posedge ring_clk);
      end

      // packets in flight at a ring reset
      ring_post(ring_packet(1'b0, 1'b0, 8'h13, 8'h05, 32'h1234), 1'b1);
      #0.5 drive_ring_rst_n(1'b0);
      #30.0 drive_ring_rst_n(1'b1);
      repeat (4) @(posedge ring_clk);

      // traffic through ring resets keeps flowing
      traffic(600);
      for (int n = 0; n < 4; n++) begin
        #(100.0 + $urandom_range(200));
        drive_ring_rst_n(1'b0);
        #(10.0 + $urandom_range(20)) drive_ring_rst_n(1'b1);
      end
      ring_release_write();
      check_registers();
      check_credits();
    endtask

    // -----------------------------------------------------------------------
    // Queue and staging steps
    // -----------------------------------------------------------------------
    // Reserved command bits are passed on as received, so every stored entry
    // of both queues is filled with them set while the scheduler stalls.
    task queue_reserved_bits();
      cmd_t reserved = 64'hFF00_0000_0000_00F8;
      cmd_t read_cmd, write_cmd;

      quiesce();
      set_ready(0, 0, 100);
      for (int n = 0; n < 2 * QUEUE_DEPTH; n++) begin
        read_cmd  = make_cmd(OP_READ,  1'(n % 2), 8'(n), random_address()) | reserved;
        write_cmd = make_cmd(OP_WRITE, 1'b0,      8'(n), random_address()) | reserved;
        void'(build_run(read_cmd, write_cmd));
      end
      wait_sent();
      wait_cycles(100);
      set_ready(100, 100, 100);
      quiesce();
    endtask

    // Every staging entry in use behind a full read queue, then one read taken.
    // The entry it frees must take the next command flit without an overrun.
    task staging_one_freed();
      int prior;
      int stalled = 0;

      quiesce();
      set_ready(0, 100, 100);
      for (int n = 0; n <= NUM_ENTRIES + QUEUE_DEPTH; n++)
        void'(build_run(make_cmd(OP_READ, 1'b0, 8'(n), random_address()), '0));
      while (stalled < 300) begin
        @(posedge clk);
        if (host_cmd_credit == 0 && !tx_busy && frm_cmd_credit !== 1'b1) stalled++;
        else stalled = 0;
      end
      if (host_built - host_sent != 1)
        fail($sformatf("%0d command flits held back with the staging buffer full, expected 1",
                       host_built - host_sent));

      prior = requests_seen;
      @(negedge clk) rd_ready_pct = 100;
      @(negedge clk) rd_ready_pct = 0;
      wait_cycles(300);
      if (host_sent != host_built) fail("no credit for the staging entry freed by one read");
      if (requests_seen != prior) fail("replay request after one staging entry was freed");
      set_ready(100, 100, 100);
      quiesce();
    endtask

    // Release latency with command flits sent back to back. The flits after
    // the probed one write the staging buffer while its commands are read.
    task latency_stream();
      cmd_t cmd0, cmd1;
      int   index;
      int   waited;

      set_ready(100, 100, 100);
      for (int phase = 0; phase < 25; phase++) begin
        quiesce();
        phy_shift = ps(clk_period / 25.0 + 0.003);
        cmd0 = make_cmd((phase % 3 == 1) ? OP_WRITE : OP_READ, 1'b0, 8'(phase), random_address());
        cmd1 = make_cmd(OP_READ, 1'(phase % 2), 8'(phase), random_address());
        void'(build_run(make_cmd(OP_READ, 1'b0, 8'h40, random_address()), '0));
        index = build_run(cmd0, cmd1);
        void'(build_run(make_cmd(OP_READ, 1'b0, 8'h41, random_address()), '0));
        void'(build_run(make_cmd(OP_READ, 1'b0, 8'h42, random_address()), '0));
        probe_cmd[0]  = cmd0;
        probe_cmd[1]  = cmd1;
        probe_want[0] = 1'b1;
        probe_want[1] = 1'b1;
        probe_edges   = 0;
        probe_armed   = 1'b0;
        probe_index   = index;
        waited        = 0;
        while ((probe_want[0] || probe_want[1]) && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        if (probe_want[0] || probe_want[1]) begin
          fail($sformatf("streamed latency probe %0d: command never seen", phase));
        end else begin
          for (int n = 0; n < 2; n++)
            if (probe_cycles[n] > 12)
              fail($sformatf("command %0d of streamed probe %0d released after %0d cycles", n, phase,
                             probe_cycles[n]));
        end
        probe_armed = 1'b0;
      end
      quiesce();
    endtask

    task queue_steps();
      queue_reserved_bits();
      staging_one_freed();
      latency_stream();
    endtask

    // -- order ----------------------------------------------------------------
    task run_order();
      logic [39:0] address;
      cmd_t        read_cmd, write_cmd;

      watchdog_ns = 40000.0;
      power_up();
      host_gap_pct = 20;

      // read and write to one address in consecutive flits, reads stalled
      for (int n = 0; n < 8; n++) begin
        address   = random_address();
        read_cmd  = make_cmd(OP_READ,  1'($urandom_range(1)), 8'($urandom()), address);
        write_cmd = make_cmd(OP_WRITE, 1'($urandom_range(1)), 8'($urandom()), address);
        set_ready(0, 100, 100);
        case (n % 4)
          0: begin void'(build_run(write_cmd, '0)); void'(build_run(read_cmd, '0)); end
          1: begin void'(build_run(read_cmd, '0));  void'(build_run(write_cmd, '0)); end
          2: void'(build_run(write_cmd, read_cmd));
          default: void'(build_run(read_cmd, write_cmd));
        endcase
        void'(build_run('0, '0));
        wait_cycles(150);
        set_ready(100, 100, 100);
        quiesce();
      end

      // write data held back while the write command waits
      for (int n = 0; n < 6; n++) begin
        set_ready(100 * (n % 2), 0, 100);
        void'(build_write_run(1 + n % 4));
        void'(build_write_run(4 - n % 4));
        void'(build_run('0, '0));
        wait_cycles(200);
        if (sch_wd_valid === 1'b1) fail("write data presented while its write command waits");
        set_ready(100, 100, 100);
        quiesce();
      end

      // random traffic to a few addresses with stalls
      for (int n = 0; n < 4; n++) gen_pool.push_back(random_address());
      set_profile(45, 45, 50);
      traffic(2500);
      for (int round = 0; round < 20 && gen_flits > 0; round++) begin
        set_ready($urandom_range(100), $urandom_range(100), $urandom_range(100));
        wait_cycles(100 + $urandom_range(300));
      end
      set_ready(100, 100, 100);
      gen_pool.delete();
      host_gap_pct = 0;
      queue_steps();
      check_registers();
      check_credits();
    endtask

    // -- xcheck ---------------------------------------------------------------
    task run_xcheck();
      watchdog_ns = 40000.0;

      // every register read after reset, before the link comes up
      host_restart_delay = 2400;
      power_up(1'b1, 1'b0);
      wait_cycles(40);
      for (int address = 0; address < NUM_REGS; address++) reg_expect(8'(address));
      host_restart_delay = 8;
      wait_link();

      set_ready(80, 80, 80);
      set_profile(50, 40, 50);
      traffic(300);
      void'(build_write_run(3));
      add_fault(build_random_run(), FAULT_FLIP, $urandom_range(511));
      void'(build_run(make_cmd(OP_UNKNOWN, 1'b0, 8'h5A, random_address()), '0, 0));
      check_registers();

      // each reset again
      traffic(200);
      wait_cycles(100);
      pulse_core_reset(3.0);
      wait_link();
      traffic(100);
      wait_cycles(60);
      pulse_phy_reset(4.0);
      wait_cycles(300);
      drive_ring_rst_n(1'b0);
      #25.0 drive_ring_rst_n(1'b1);
      check_registers();

      // capture mode, reset synchronizers bypassed
      scan_mode_next = 1'b1;
      pulse_core_reset(3.0);
      wait_link();
      traffic(200);
      check_registers();
      capture_resets();
      scan_mode_next = 1'b0;
      pulse_core_reset(3.0);
      wait_link();
      traffic(100);
      check_registers();
      restart_corners();
      check_credits();
    endtask

  endclass

  bench_steps steps;

  // =========================================================================
  // Processes
  // =========================================================================
  always @(posedge phy_clk) begin : host_side
    bit    valid;
    word_t data;
    bit    room;
    int    index;
    bit    second;

    if (phy_rx_valid === 1'b1 && feed_ok()) begin
      model.phy_word(phy_rx_data, phy_rx_room);
      if (phy_rx_second && phy_rx_index == probe_index && probe_index >= 0) begin
        probe_time  = $realtime;
        probe_armed = 1'b1;
        probe_index = -1;
      end
    end

    steps.host_tick(valid, data, room, index, second);
    phy_rx_valid  <= valid;
    if (valid) phy_rx_data <= data;
    phy_rx_room   <= room;
    phy_rx_index  <= index;
    phy_rx_second <= second;
  end

  // A reset between two clk edges still has its release take effect at the
  // second edge after it, so the count starts again here.
  always @(negedge rst_n) begin
    core_acted   = 1'b1;
    core_up      = 0;
    restart_due  = 1'b1;
    core_resets++;
    model.core_reset();
    rd_waiting    = 1'b0;
    wr_waiting    = 1'b0;
    wd_waiting    = 1'b0;
    beats_done    = 0;
    wr_slots_done = 0;
    host_req_pending = 1'b0;
    host_ignore      = 0;
    host_reply_due.delete();
    restart_flagged  = 1'b0;
    restart_high     = 1'b1;
    stale_check      = 1'b1;
    restart_timed    = 1'b0;
    restart_plain    = host_gap_pct == 0;
    restart_early    = 1'b0;
    restart_acked    = 1'b1;
    #0.005;
    if (rst_n === 1'b0) steps.check_quiet_outputs("just after rst_n fell");
  end

  always @(posedge rst_n) core_rise = $realtime;

  always @(negedge phy_rst_n) begin
    if (restart_due) restart_plain = 1'b0;
    phy_acted = 1'b1;
    phy_resets++;
    model.phy_lost();
  end

  always @(posedge phy_rst_n) phy_rise = $realtime;

  always @(posedge clk) begin : core_side
    cycle     = cycle + 1;
    model.now = cycle;
    if (rst_n !== 1'b1) core_up = 0;
    else if (core_up < 1000) core_up++;
    core_ready = core_up >= 3;
    if (core_up == 2) begin
      release_cycle = cycle;
      restart_timed = 1'b1;
      model.core_released();
    end

    if (probe_armed && $realtime > probe_time) probe_edges++;

    if (core_acted) begin
      // A reset falling in this very time step races the clock edge.
      if (rst_n !== 1'b1) begin
        if ($realtime > core_fall) begin
          steps.check_quiet_outputs("while rst_n is low");
          if (frm_link_restart !== 1'b1) fail("frm_link_restart low while rst_n is low");
        end
        link_restart_seen = 1'b0;
      end else begin
        // payload held while waiting
        if (rd_waiting && (sch_rd_valid !== 1'b1 || {sch_rd_cmd, sch_rd_order} !== rd_held))
          fail("sch_rd payload changed or valid fell before the transfer");
        if (wr_waiting && (sch_wr_valid !== 1'b1 || {sch_wr_cmd, sch_wr_slot, sch_wr_order} !== wr_held))
          fail("sch_wr payload changed or valid fell before the transfer");
        if (wd_waiting && (sch_wd_valid !== 1'b1 || {sch_wd_last, sch_wd_data} !== wd_held))
          fail("sch_wd payload changed or valid fell before the transfer");

        // write data only after the write command that names the slot
        if (sch_wd_valid === 1'b1 && beats_done / 2 >= wr_slots_done)
          fail($sformatf("write data of slot %0d presented before its write command was transferred",
                         (beats_done / 2) % NUM_SLOTS));

        if (sch_wd_valid === 1'b1 && sch_wd_ready === 1'b1) begin
          steps.check_beat();
          beats_done++;
        end
        if (sch_rd_valid === 1'b1 && sch_rd_ready === 1'b1) begin
          if (stale_check) begin
            stale_check = 1'b0;
            if (model.read_q.size() == 0)
              fail($sformatf("stale read %h delivered after a core reset", sch_rd_cmd));
          end
          steps.check_read();
          reads_done++;
        end
        if (sch_wr_valid === 1'b1 && sch_wr_ready === 1'b1) begin
          if (stale_check) begin
            stale_check = 1'b0;
            if (model.write_q.size() == 0)
              fail($sformatf("stale write %h delivered after a core reset", sch_wr_cmd));
          end
          steps.check_write();
          writes_done++;
        end

        rd_waiting = sch_rd_valid === 1'b1 && sch_rd_ready !== 1'b1;
        wr_waiting = sch_wr_valid === 1'b1 && sch_wr_ready !== 1'b1;
        wd_waiting = sch_wd_valid === 1'b1 && sch_wd_ready !== 1'b1;
        rd_held    = {sch_rd_cmd, sch_rd_order};
        wr_held    = {sch_wr_cmd, sch_wr_slot, sch_wr_order};
        wd_held    = {sch_wd_last, sch_wd_data};

        // latency probe
        for (int n = 0; n < 2; n++) begin
          if (probe_armed && probe_want[n] &&
              ((sch_rd_valid === 1'b1 && sch_rd_cmd === probe_cmd[n]) ||
               (sch_wr_valid === 1'b1 && sch_wr_cmd === probe_cmd[n]))) begin
            probe_want[n]   = 1'b0;
            probe_cycles[n] = probe_edges;
          end
        end

        // framer
        if (frm_ack_valid === 1'b1) begin
          acks_seen++;
          ack_sum       += int'(frm_ack_count);
          last_ack_cycle = int'(cycle);
          if (!restart_acked) steps.restart_first_ack();
          if (model.ack_q.size() == 0)
            fail($sformatf("ack of %0d flits not expected", frm_ack_count));
          else if (int'(frm_ack_count) != model.ack_q[0])
            fail($sformatf("ack of %0d flits, expected %0d", frm_ack_count, model.ack_q[0]));
          if (model.ack_q.size() != 0) void'(model.ack_q.pop_front());
          steps.host_on_ack(int'(frm_ack_count));
        end else if (frm_ack_count !== 3'd0) begin
          fail($sformatf("frm_ack_count %0d without frm_ack_valid", frm_ack_count));
        end

        if (frm_replay_req === 1'b1) steps.check_request();
        else if (frm_replay_seq !== 12'd0)
          fail($sformatf("frm_replay_seq %0d without frm_replay_req", frm_replay_seq));

        if (frm_proto_err === 1'b1) begin
          protos_seen++;
          if (model.proto_q.size() == 0) fail("protocol error strobe not expected");
          else void'(model.proto_q.pop_front());
        end

        // A core reset clears every credit, and none is due until the host
        // sends again after the link restart.
        if (restart_due && (frm_wr_credit === 1'b1 || frm_cmd_credit === 1'b1))
          fail($sformatf("credit strobed after a core reset, before the link restart ended (wr %b cmd %b)",
                         frm_wr_credit, frm_cmd_credit));

        if (frm_wr_credit === 1'b1) begin
          wr_credits_seen++;
          host_wr_credit++;
          if (host_wr_credit > NUM_SLOTS) fail("write credits above 256");
        end
        if (frm_cmd_credit === 1'b1) begin
          cmd_credits_seen++;
          host_cmd_credit++;
          if (host_cmd_credit > NUM_ENTRIES) fail("command credits above 256");
        end

        // link restart
        if (core_ready) begin
          link_restart_seen = frm_link_restart === 1'b1;
          if (frm_link_restart === 1'b1 && !host_restart_mode && !host_restart_req) begin
            if (!restart_due) fail("frm_link_restart raised without a core reset");
            host_restart_req = 1'b1;
          end
          if (host_restart_mode && host_restart_flits > 0 && frm_link_restart === 1'b0) begin
            restart_low_count++;
            if (restart_low_count >= 2) begin
              host_restart_mode = 1'b0;
              host_link_up      = 1'b1;
              restart_due       = 1'b0;
            end
          end else begin
            restart_low_count = 0;
          end
          if (restart_high && frm_link_restart === 1'b0 &&
              cycle - release_cycle < model.timeout_cycles())
            fail($sformatf("frm_link_restart fell %0d cycles after the core reset's release took effect, REPLAY_TIMEOUT is %0d",
                           cycle - release_cycle, model.timeout_cycles()));
          if (restart_high && frm_link_restart === 1'b0) steps.restart_fell();
          restart_high = frm_link_restart === 1'b1;
          if (!restart_flagged && model.s.restart && frm_link_restart !== 1'b1) begin
            restart_flagged = 1'b1;
            fail("frm_link_restart low before replay flit 0 was taken");
          end
          if (!restart_flagged && !model.s.restart && frm_link_restart === 1'b1 &&
              cycle - model.accepted_at > 48) begin
            restart_flagged = 1'b1;
            fail("frm_link_restart still high 48 cycles after replay flit 0");
          end
        end
      end
    end

    sch_rd_ready <= pick(rd_ready_pct);
    sch_wr_ready <= pick(wr_ready_pct);
    sch_wd_ready <= pick(wd_ready_pct);
  end

  always @(posedge clk) begin : pass_through
    logic [271:0] value;
    if (pt_filled >= 3 && {pt_out_side, pt_out_data} !== pt_history[2])
      fail($sformatf("pt_out %h/%h, expected %h/%h", pt_out_side, pt_out_data[31:0],
                     pt_history[2][271:256], pt_history[2][31:0]));
    value = pt_history[0];
    if (pt_filled == 0 || pick(pt_activity)) value = {16'($urandom()), steps.random_word()};
    pt_history[2] = pt_history[1];
    pt_history[1] = pt_history[0];
    pt_history[0] = value;
    if (pt_filled < 3) pt_filled++;
    {pt_in_side, pt_in_data} <= value;
  end

  always @(negedge ring_rst_n) begin
    ring_acted = 1'b1;
    ring_resets++;
    ring_await = 1'b0;
    ring_fwd_pkt.delete();
    ring_fwd_due.delete();
    ring_fwd_loose.delete();
    #0.005;
    if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
      fail("ring_out_valid high just after ring_rst_n fell");
  end

  always @(posedge ring_clk) begin : ring_side
    ring_cycle++;
    if (ring_rst_n !== 1'b1) ring_up = 0;
    else if (ring_up < 1000) ring_up++;

    if (ring_acted) begin
      if (ring_rst_n !== 1'b1) begin
        if (ring_out_valid !== 1'b0 && $realtime > ring_fall)
          fail("ring_out_valid high while ring_rst_n is low");
      end else if (ring_out_valid === 1'b1) begin
        if (ring_fwd_pkt.size() != 0 && ring_fwd_due[0] == ring_cycle && ring_out_data === ring_fwd_pkt[0]) begin
          void'(ring_fwd_pkt.pop_front());
          void'(ring_fwd_due.pop_front());
          void'(ring_fwd_loose.pop_front());
          ring_forwards++;
        end else if (ring_await && steps.reply_matches(ring_out_data, ring_request)) begin
          ring_got         = 1'b1;
          ring_reply       = ring_out_data;
          ring_reply_cycle = ring_cycle;
          ring_await       = 1'b0;
          ring_replies++;
        end else begin
          fail($sformatf("unexpected packet %h on ring_out", ring_out_data));
        end
      end
      while (ring_fwd_pkt.size() != 0 && ring_fwd_due[0] <= ring_cycle) begin
        if (!ring_fwd_loose[0]) fail($sformatf("packet %h not forwarded", ring_fwd_pkt[0]));
        void'(ring_fwd_pkt.pop_front());
        void'(ring_fwd_due.pop_front());
        void'(ring_fwd_loose.pop_front());
      end
      if (ring_await && ring_cycle >= ring_deadline) begin
        fail($sformatf("no reply to %h within 16 ring cycles", ring_request));
        ring_await = 1'b0;
      end
    end

    if (ring_tx_pending && ring_up >= ring_tx_min_up) begin
      ring_tx_pending = 1'b0;
      ring_in_valid  <= 1'b1;
      ring_in_data   <= ring_tx_pkt;
      steps.ring_expect(ring_tx_pkt, ring_cycle + 1, ring_tx_loose);
    end else begin
      ring_in_valid  <= 1'b0;
    end
  end

  always @(posedge clk) begin : core_unknowns
    if (core_acted && rst_n === 1'b1) begin
      if ($isunknown({sch_rd_valid, sch_wr_valid, sch_wd_valid, frm_ack_valid, frm_ack_count,
                      frm_replay_req, frm_replay_seq, frm_link_restart, frm_wr_credit,
                      frm_cmd_credit, frm_proto_err}))
        fail("unknown value on a scheduler valid or framer output");
      if (sch_rd_valid === 1'b1 && $isunknown({sch_rd_cmd, sch_rd_order}))
        fail("unknown read command payload");
      if (sch_wr_valid === 1'b1 && $isunknown({sch_wr_cmd, sch_wr_slot, sch_wr_order}))
        fail("unknown write command payload");
      if (sch_wd_valid === 1'b1 && $isunknown({sch_wd_last, sch_wd_data}))
        fail("unknown write-data payload");
    end
    if (core_acted && phy_acted && ring_acted && $isunknown(scan_out))
      fail("unknown value on scan_out");
  end

  always @(posedge ring_clk) begin : ring_unknowns
    if (ring_acted && $isunknown(ring_out_valid)) fail("unknown value on ring_out_valid");
    if (ring_acted && ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail("unknown ring_out_data with ring_out_valid");
  end

  // =========================================================================
  // Main
  // =========================================================================
  task automatic finish_run();
    string reach;
    if (finished) return;
    finished = 1'b1;
    reach = "";
    for (int n = 0; n < 8; n++)
      reach = {reach, $sformatf(" %s %0d", reg_name(REG_CRC_ERRORS + 8'(n)), counter_reach[n])};
    info($sformatf("%s: highest count read back:%s", test_name, reach));
    info($sformatf("%s: %0d flits sent, %0d acknowledged; %0d reads, %0d writes, %0d beats; %0d replay requests (%0d repeats), %0d protocol errors; %0d/%0d credits returned; %0d ring replies, %0d forwards; resets %0d/%0d/%0d; %0d core cycles",
                   test_name, flits_sent, ack_sum, reads_done, writes_done, beats_done,
                   requests_seen, repeats_seen, protos_seen, wr_credits_seen, cmd_credits_seen,
                   ring_replies, ring_forwards, core_resets, phy_resets, ring_resets, cycle));
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    int seed;
    model = new();
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_filled[slot] = 1'b0;
      slot_data[slot]   = '0;
    end
    for (int n = 0; n < 3; n++) pt_history[n] = '0;
    probe_want[0] = 1'b0;
    probe_want[1] = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("restart_repeat=%d", restart_repeat));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    steps = new();
    case (test_name)
      "workload":       steps.run_workload();
      "peak":           steps.run_peak();
      "latency":        steps.run_latency();
      "errors":         steps.run_errors();
      "proto":          steps.run_proto();
      "full":           steps.run_full();
      "wrap":           steps.run_wrap();
      "reset_core":     steps.run_reset_core();
      "reset_phy":      steps.run_reset_phy();
      "reset_ring":     steps.run_reset_ring();
      "order":          steps.run_order();
      "xcheck":         steps.run_xcheck();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s did not finish; %s; host built %0d sent %0d acked %0d", test_name,
                   model.pending(), host_built, host_sent, host_acked));
    finish_run();
  end

endmodule
