// ===========================================================================
// dlrx_ref_pkg.sv    reference model of the dlrx receiver
// ===========================================================================
`timescale 1ns/1ps

package dlrx_ref_pkg;

  // -------------------------------------------------------------------------
  // Link format
  // -------------------------------------------------------------------------
  typedef logic [255:0] word_t;
  typedef logic [63:0]  cmd_t;
  typedef logic [11:0]  seq_t;

  typedef struct packed {
    word_t w1;
    word_t w0;
  } flit_t;

  localparam logic [35:0] CRC_POLY     = 36'h8_F6CB_4C53;
  localparam logic [35:0] CRC_INIT     = 36'hF_FFFF_FFFF;

  localparam logic [1:0]  TYPE_CONTROL = 2'b01;
  localparam logic [1:0]  TYPE_REPLAY  = 2'b10;

  localparam logic [1:0]  OP_EMPTY     = 2'b00;
  localparam logic [1:0]  OP_READ      = 2'b01;
  localparam logic [1:0]  OP_WRITE     = 2'b10;
  localparam logic [1:0]  OP_UNKNOWN   = 2'b11;

  localparam int          NUM_SLOTS    = 256;
  localparam int          NUM_ENTRIES  = 256;
  localparam int          QUEUE_DEPTH  = 32;
  localparam int          MAX_RUNLEN   = 4;

  // -------------------------------------------------------------------------
  // Register ring
  // -------------------------------------------------------------------------
  localparam logic [7:0]  NODE_ID             = 8'h2A;

  localparam logic [7:0]  REG_ID              = 8'h00;
  localparam logic [7:0]  REG_REPLAY_TIMEOUT  = 8'h01;
  localparam logic [7:0]  REG_STATUS          = 8'h02;
  localparam logic [7:0]  REG_SCRATCH         = 8'h03;
  localparam logic [7:0]  REG_CRC_ERRORS      = 8'h04;
  localparam logic [7:0]  REG_SEQ_GAPS        = 8'h05;
  localparam logic [7:0]  REG_REPLAY_REQUESTS = 8'h06;
  localparam logic [7:0]  REG_PROTOCOL_ERRORS = 8'h07;
  localparam logic [7:0]  REG_OVERRUNS        = 8'h08;
  localparam logic [7:0]  REG_GOOD_FLITS      = 8'h09;
  localparam logic [7:0]  REG_READ_COMMANDS   = 8'h0A;
  localparam logic [7:0]  REG_WRITE_COMMANDS  = 8'h0B;
  localparam logic [7:0]  REG_ERROR_SUMMARY   = 8'h0C;
  localparam int          NUM_REGS            = 13;

  // counter behind each ERROR_SUMMARY bit
  localparam int          SUMMARY_BITS        = 4;
  localparam logic [7:0]  SUMMARY_COUNTER [SUMMARY_BITS] =
    '{REG_CRC_ERRORS, REG_SEQ_GAPS, REG_PROTOCOL_ERRORS, REG_OVERRUNS};

  localparam logic [31:0] ID_VALUE            = 32'h444C_5258;
  localparam logic [15:0] TIMEOUT_RESET       = 16'h0200;

  localparam logic [1:0]  RING_DONE           = 2'd0;
  localparam logic [1:0]  RING_IN_RESET       = 2'd1;
  localparam logic [1:0]  RING_NO_REGISTER    = 2'd2;

  function automatic string reg_name(logic [7:0] address);
    case (address)
      REG_ID:              return "ID";
      REG_REPLAY_TIMEOUT:  return "REPLAY_TIMEOUT";
      REG_STATUS:          return "STATUS";
      REG_SCRATCH:         return "SCRATCH";
      REG_CRC_ERRORS:      return "CRC_ERRORS";
      REG_SEQ_GAPS:        return "SEQ_GAPS";
      REG_REPLAY_REQUESTS: return "REPLAY_REQUESTS";
      REG_PROTOCOL_ERRORS: return "PROTOCOL_ERRORS";
      REG_OVERRUNS:        return "OVERRUNS";
      REG_GOOD_FLITS:      return "GOOD_FLITS";
      REG_READ_COMMANDS:   return "READ_COMMANDS";
      REG_WRITE_COMMANDS:  return "WRITE_COMMANDS";
      REG_ERROR_SUMMARY:   return "ERROR_SUMMARY";
      default:             return $sformatf("8'h%02h", address);
    endcase
  endfunction

  function automatic logic [63:0] ring_packet(logic reply, logic write, logic [7:0] node,
                                              logic [7:0] address, logic [31:0] data,
                                              logic [1:0] status = 2'd0);
    return {12'h000, status, reply, write, node, address, data};
  endfunction

  // -------------------------------------------------------------------------
  // Link restart after a core reset
  // -------------------------------------------------------------------------
  // Cycles from the edge at which the release takes effect to the edge at
  // which frm_link_restart falls, for a host that repeats its restart replay
  // flit every repeat_cycles cycles from before the guard ends. The guard is
  // always the reset value of REPLAY_TIMEOUT. Word 1 of the flit reaches the
  // core side one or two cycles after word 0, and frm_link_restart falls
  // three cycles after word 1, so a flit whose word 0 arrives just as the
  // guard ends gives the earliest fall.
  localparam int RESTART_FALL_CYCLES = 4;

  function automatic void restart_window(int repeat_cycles, output int earliest, output int latest);
    earliest = int'(TIMEOUT_RESET) + RESTART_FALL_CYCLES;
    latest   = earliest + repeat_cycles;
  endfunction

  // -------------------------------------------------------------------------
  // CRC, bit-serial
  // -------------------------------------------------------------------------
  function automatic logic [35:0] crc_word(logic [35:0] crc, word_t word);
    logic feedback;
    for (int position = 255; position >= 0; position--) begin
      feedback = word[position] ^ crc[35];
      crc      = {crc[34:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [35:0] crc_flit(logic [35:0] crc, word_t w0, word_t w1);
    return crc_word(crc_word(crc, w0), w1);
  endfunction

  // -------------------------------------------------------------------------
  // Fields
  // -------------------------------------------------------------------------
  function automatic logic [35:0] field_crc(word_t w1);    return w1[227:192]; endfunction
  function automatic seq_t        field_seq(word_t w1);    return w1[239:228]; endfunction
  function automatic logic [2:0]  field_runlen(word_t w1); return w1[242:240]; endfunction
  function automatic logic [1:0]  field_type(word_t w1);   return w1[245:244]; endfunction

  function automatic word_t without_crc(word_t w1);
    w1[227:192] = '0;
    return w1;
  endfunction

  function automatic cmd_t make_cmd(logic [1:0] opcode, logic size, logic [7:0] tag,
                                    logic [39:0] address);
    return {8'h00, address, tag, 5'b00000, size, opcode};
  endfunction

  function automatic logic [1:0] cmd_opcode(cmd_t cmd); return cmd[1:0]; endfunction

  function automatic int cmd_slots(cmd_t cmd);
    if (cmd[1:0] != OP_WRITE) return 0;
    return cmd[2] ? 2 : 1;
  endfunction

  function automatic bit malformed_control(word_t w0, word_t w1);
    cmd_t cmd0 = w0[63:0];
    cmd_t cmd1 = w0[127:64];
    return field_type(w1) == 2'b00 || field_type(w1) == 2'b11
        || cmd0[1:0] == OP_UNKNOWN || cmd1[1:0] == OP_UNKNOWN
        || field_runlen(w1) > MAX_RUNLEN
        || int'(field_runlen(w1)) != cmd_slots(cmd0) + cmd_slots(cmd1);
  endfunction

  // -------------------------------------------------------------------------
  // Flit builders
  // -------------------------------------------------------------------------
  // The seed is the CRC over the data words that precede the flit in its run.
  function automatic flit_t make_control(cmd_t cmd0, cmd_t cmd1, seq_t seq, logic [2:0] runlen,
                                         logic [35:0] seed, logic [1:0] kind = TYPE_CONTROL,
                                         bit bad_crc = 1'b0);
    flit_t flit;
    flit.w0            = '0;
    flit.w1            = '0;
    flit.w0[63:0]      = cmd0;
    flit.w0[127:64]    = cmd1;
    flit.w1[239:228]   = seq;
    flit.w1[242:240]   = runlen;
    flit.w1[245:244]   = kind;
    flit.w1[227:192]   = crc_flit(seed, flit.w0, flit.w1);
    if (bad_crc) flit.w1[192] = ~flit.w1[192];
    return flit;
  endfunction

  function automatic flit_t make_replay(seq_t seq, logic [2:0] runlen, bit bad_crc = 1'b0);
    return make_control('0, '0, seq, runlen, CRC_INIT, TYPE_REPLAY, bad_crc);
  endfunction

  function automatic flit_t make_data(word_t w0, word_t w1);
    flit_t flit;
    flit.w0 = w0;
    flit.w1 = w1;
    return flit;
  endfunction

  // Rewrites the sequence number and seals the flit again with a good CRC.
  function automatic flit_t with_seq(flit_t flit, seq_t seq, logic [35:0] seed);
    flit.w1[239:228] = seq;
    flit.w1[227:192] = '0;
    flit.w1[227:192] = crc_flit(seed, flit.w0, flit.w1);
    return flit;
  endfunction

  function automatic flit_t flip_bit(flit_t flit, int position);
    flit[position % 512] = ~flit[position % 512];
    return flit;
  endfunction

  // -------------------------------------------------------------------------
  // Receiver model
  // -------------------------------------------------------------------------
  typedef enum logic [1:0] {
    RX_SEARCH = 2'd0,
    RX_FLITS  = 2'd1,
    RX_LOST   = 2'd2
  } rx_mode_e;

  typedef struct packed {
    rx_mode_e                   mode;
    logic                       restart;
    logic                       have_word;
    word_t                      held;
    seq_t                       count;
    seq_t                       resume;
    logic [2:0]                 data_left;
    logic [35:0]                run_crc;
    logic                       run_dropped;
    logic [2:0]                 run_overruns;
    logic [2:0]                 run_flits;
    logic [7:0][255:0]          run_words;
    logic [2:0]                 good_runlen;
    logic                       good_dropped;
    logic [7:0]                 next_slot;
    logic [15:0]                order;
    logic [NUM_REGS-1:0][31:0]  tally;
    int unsigned                acks;
    int unsigned                replays;
    int unsigned                protos;
    int unsigned                reads;
    int unsigned                writes;
    int unsigned                beats;
  } rx_state_t;

  typedef struct packed {
    cmd_t        cmd;
    logic [15:0] order;
    logic [7:0]  slot;
    logic [1:0]  slots;
  } release_t;

  typedef struct packed {
    logic  last;
    word_t data;
  } beat_t;

  typedef enum int {
    REQ_BAD      = 0,
    REQ_FAILURE  = 1,
    REQ_REPEAT   = 2,
    REQ_PHY_LOSS = 3
  } request_e;

  class dlrx_model;

    rx_state_t                  s;
    rx_state_t                  history[$];
    logic [NUM_REGS-1:0][31:0]  regs;
    logic [15:0]                timeout;
    logic [31:0]                scratch;

    // An ERROR_SUMMARY bit is 1 while its counter's tally has passed the
    // tally at the bit's last clear. Tallies are rewound with withdrawn
    // events, so the bit follows a rewind too.
    logic [SUMMARY_BITS-1:0][31:0] clear_tally;

    int        ack_q[$];
    seq_t      replay_q[$];
    seq_t      proto_q[$];
    release_t  read_q[$];
    release_t  write_q[$];
    beat_t     beat_q[$];

    // core cycle, kept by the testbench, and that of the last replay flit taken
    int unsigned now;
    int unsigned accepted_at;
    int unsigned replay_latency;

    // guard time end and stray replay flits
    int unsigned guard_end;
    int unsigned stray_replays;

    function new();
      now            = 0;
      replay_latency = 64;
      stray_replays  = 0;
      core_reset();
    endfunction

    // -- reset ---------------------------------------------------------------
    function void core_reset();
      s           = '0;
      s.mode      = RX_SEARCH;
      s.restart   = 1'b1;
      s.run_crc   = CRC_INIT;
      regs        = '0;
      timeout     = TIMEOUT_RESET;
      scratch     = '0;
      clear_tally = '0;
      accepted_at = 0;
      guard_end   = '1;
      history.delete();
      ack_q.delete();
      replay_q.delete();
      proto_q.delete();
      read_q.delete();
      write_q.delete();
      beat_q.delete();
    endfunction

    // The testbench calls this at the clock edge where the release of a core
    // reset takes effect.
    function void core_released();
      guard_end = now + timeout_cycles();
    endfunction

    // The receiver sees the guard end only to within the PHY FIFO crossing,
    // so the host sends no restart replay flit in this window around it.
    function bit guard_near(int unsigned cycle);
      if (!s.restart || guard_end == '1) return 1'b0;
      return cycle + 24 >= guard_end && cycle <= guard_end + 6;
    endfunction

    // Words that reach the core side are fed here in order, with room = 0 when
    // the flit that ends on this word was sent without a credit.
    function void phy_word(word_t word, bit room = 1'b1);
      if (s.mode == RX_LOST) return;

      if (s.mode == RX_SEARCH) begin
        if (s.restart && now < guard_end) begin
          s.have_word = 1'b0;
          return;
        end
        if (s.have_word && replay_valid(s.held, word)) begin
          take_replay(word);
        end else begin
          s.held      = word;
          s.have_word = 1'b1;
        end
        return;
      end

      if (!s.have_word) begin
        s.held      = word;
        s.have_word = 1'b1;
        return;
      end
      s.have_word = 1'b0;
      flit(s.held, word, room);
    endfunction

    // The PHY side lost words; the receiver's position is known again only at
    // its replay request.
    function void phy_lost();
      if (s.restart) begin
        s.have_word = 1'b0;
        return;
      end
      keep();
      s.mode = RX_LOST;
    endfunction

    // -- flits ---------------------------------------------------------------
    function bit replay_sealed(word_t w0, word_t w1);
      if (field_type(w1) != TYPE_REPLAY) return 1'b0;
      return crc_flit(CRC_INIT, w0, without_crc(w1)) == field_crc(w1);
    endfunction

    function bit replay_valid(word_t w0, word_t w1);
      if (field_type(w1) != TYPE_REPLAY)  return 1'b0;
      if (field_seq(w1) != s.resume)      return 1'b0;
      if (field_runlen(w1) > MAX_RUNLEN)  return 1'b0;
      return replay_sealed(w0, w1);
    endfunction

    function void take_replay(word_t w1);
      s.mode        = RX_FLITS;
      s.have_word   = 1'b0;
      s.count       = s.resume;
      s.data_left   = field_runlen(w1);
      // Data flits after the replay flit that ends a link restart are dropped.
      s.run_dropped  = s.restart ? 1'b1 : s.good_dropped;
      s.restart      = 1'b0;
      s.run_crc      = CRC_INIT;
      s.run_overruns = '0;
      s.run_flits    = '0;
      accepted_at    = now;
      keep();
    endfunction

    // A flit of type 2'b10 that passes its own CRC is a replay flit wherever
    // it falls. One with another number, or a run length over 4, is dropped
    // and the next flit is taken as a control flit. In a data position the
    // data flits before it stay in the run's CRC, so that control flit fails.
    function void flit(word_t w0, word_t w1, bit room);
      if (replay_sealed(w0, w1)) begin
        if (replay_valid(w0, w1)) begin
          take_replay(w1);
          return;
        end
        stray_replays++;
        s.data_left = '0;
        return;
      end
      if (s.data_left != 0) data_flit(w0, w1, room);
      else                  control_flit(w0, w1, room);
    endfunction

    function void data_flit(word_t w0, word_t w1, bit room);
      s.run_crc   = crc_flit(s.run_crc, w0, w1);
      s.count     = s.count + 1'b1;
      s.data_left = s.data_left - 1'b1;
      if (!room) begin
        s.run_overruns = s.run_overruns + 1'b1;
        bump(REG_OVERRUNS, 1);
      end else if (!s.run_dropped && s.run_flits < 3'd4) begin
        s.run_words[2*s.run_flits]     = w0;
        s.run_words[2*s.run_flits + 1] = w1;
        s.run_flits                    = s.run_flits + 1'b1;
      end
    endfunction

    function void control_flit(word_t w0, word_t w1, bit room);
      cmd_t       cmd0      = w0[63:0];
      cmd_t       cmd1      = w0[127:64];
      logic [2:0] runlen    = field_runlen(w1);
      bit         malformed;
      bit         has_cmd;
      int         ack;

      // A flit with any command takes a staging entry, malformed or not. An
      // overrun is counted ahead of the CRC and sequence checks, since it
      // counts whatever becomes of the run.
      has_cmd = cmd0[1:0] != OP_EMPTY || cmd1[1:0] != OP_EMPTY;
      if (has_cmd && !room) begin
        s.run_overruns = s.run_overruns + 1'b1;
        bump(REG_OVERRUNS, 1);
      end

      if (crc_flit(s.run_crc, w0, without_crc(w1)) != field_crc(w1)) begin
        fail(REG_CRC_ERRORS);
        return;
      end
      if (field_seq(w1) != s.count) begin
        fail(REG_SEQ_GAPS);
        return;
      end
      if (s.run_overruns != 0) begin
        fail(-1);
        return;
      end

      malformed = malformed_control(w0, w1);

      // good run
      ack = int'(seq_t'(s.count - s.resume)) + 1;
      ack_q.push_back(ack);
      s.acks++;
      bump(REG_GOOD_FLITS, ack);

      if (!s.run_dropped) begin
        for (int index = 0; index < int'(s.run_flits); index++) begin
          beat_q.push_back({1'b0, s.run_words[2*index]});
          beat_q.push_back({1'b1, s.run_words[2*index + 1]});
          s.beats += 2;
        end
      end

      s.count  = s.count + 1'b1;
      s.resume = s.count;

      if (malformed) begin
        proto_q.push_back(field_seq(w1));
        s.protos++;
        bump(REG_PROTOCOL_ERRORS, 1);
        s.good_dropped = 1'b1;
        s.good_runlen  = (runlen > MAX_RUNLEN) ? 3'(MAX_RUNLEN) : runlen;
      end else begin
        release_cmd(cmd0);
        release_cmd(cmd1);
        s.good_dropped = 1'b0;
        s.good_runlen  = runlen;
      end

      s.data_left    = s.good_runlen;
      s.run_dropped  = s.good_dropped;
      s.run_crc      = CRC_INIT;
      s.run_overruns = '0;
      s.run_flits    = '0;
      keep();
    endfunction

    function void release_cmd(cmd_t cmd);
      release_t item;
      item.cmd   = cmd;
      item.order = s.order;
      item.slot  = '0;
      item.slots = '0;
      case (cmd[1:0])
        OP_READ: begin
          read_q.push_back(item);
          s.reads++;
          s.order = s.order + 1'b1;
          bump(REG_READ_COMMANDS, 1);
        end
        OP_WRITE: begin
          item.slot   = s.next_slot;
          item.slots  = 2'(cmd_slots(cmd));
          s.next_slot = s.next_slot + 8'(cmd_slots(cmd));
          write_q.push_back(item);
          s.writes++;
          s.order = s.order + 1'b1;
          bump(REG_WRITE_COMMANDS, 1);
        end
        default: ;
      endcase
    endfunction

    function void fail(int counter);
      if (counter >= 0) bump(counter, 1);
      s.mode         = RX_SEARCH;
      s.have_word    = 1'b0;
      s.count        = s.resume;
      s.data_left    = '0;
      s.run_crc      = CRC_INIT;
      s.run_overruns = '0;
      s.run_flits    = '0;
      if (!s.restart) begin
        replay_q.push_back(s.resume);
        s.replays++;
        bump(REG_REPLAY_REQUESTS, 1);
      end
      keep();
    endfunction

    function void keep();
      history.push_back(s);
      if (history.size() > 48) void'(history.pop_front());
    endfunction

    function void bump(int address, int amount);
      logic [32:0] sum = {1'b0, regs[address]} + 33'(amount);
      regs[address]    = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      s.tally[address] = s.tally[address] + 32'(amount);
    endfunction

    // -- replay requests seen at the framer port --------------------------
    // Classifies the request and updates the model; returns REQ_BAD when the
    // request has no cause in the model.
    function request_e dut_replay(seq_t seq, output string note);
      seq_t expected;
      int   found;

      note = "";
      if (replay_q.size() != 0) begin
        expected = replay_q.pop_front();
        if (expected != seq) begin
          note = $sformatf("replay request for %0d, expected %0d", seq, expected);
          return REQ_BAD;
        end
        return REQ_FAILURE;
      end

      if (s.mode == RX_LOST) begin
        found = -1;
        for (int index = history.size() - 1; index >= 0; index--) begin
          if (history[index].mode != RX_LOST && history[index].resume == seq) begin
            found = index;
            break;
          end
        end
        if (found < 0) begin
          note = $sformatf("replay request for %0d after lost words matches no good control flit", seq);
          return REQ_BAD;
        end
        if (!rewind(history[found])) begin
          note = $sformatf("replay request for %0d withdraws events already seen", seq);
          return REQ_BAD;
        end
        // The gap counter counts the loss whenever the receiver is not
        // discarding, between runs too, and not when a replay was already
        // awaited.
        if (s.mode == RX_FLITS) bump(REG_SEQ_GAPS, 1);
        s.mode         = RX_SEARCH;
        s.have_word    = 1'b0;
        s.count        = s.resume;
        s.data_left    = '0;
        s.run_crc      = CRC_INIT;
        s.run_overruns = '0;
        s.run_flits    = '0;
        bump(REG_REPLAY_REQUESTS, 1);
        keep();
        return REQ_PHY_LOSS;
      end

      if (!s.restart && seq == s.resume &&
          (s.mode == RX_SEARCH || now - accepted_at <= replay_latency)) begin
        bump(REG_REPLAY_REQUESTS, 1);
        return REQ_REPEAT;
      end

      note = $sformatf("replay request for %0d not expected (mode %s, resume %0d, restart %0d)",
                       seq, s.mode.name(), s.resume, s.restart);
      return REQ_BAD;
    endfunction

    // Withdraws the events pushed after the target state. Events that the
    // testbench has already taken cannot be withdrawn.
    function bit rewind(rx_state_t target);
      bit ok = 1'b1;
      for (int address = 0; address < NUM_REGS; address++) begin
        logic [31:0] undo = s.tally[address] - target.tally[address];
        regs[address] = (regs[address] > undo) ? regs[address] - undo : '0;
      end
      while (s.acks > target.acks) begin
        if (ack_q.size() != 0) void'(ack_q.pop_back()); else ok = 1'b0;
        s.acks--;
      end
      while (s.replays > target.replays) begin
        if (replay_q.size() != 0) void'(replay_q.pop_back()); else ok = 1'b0;
        s.replays--;
      end
      while (s.protos > target.protos) begin
        if (proto_q.size() != 0) void'(proto_q.pop_back()); else ok = 1'b0;
        s.protos--;
      end
      while (s.reads > target.reads) begin
        if (read_q.size() != 0) void'(read_q.pop_back()); else ok = 1'b0;
        s.reads--;
      end
      while (s.writes > target.writes) begin
        if (write_q.size() != 0) void'(write_q.pop_back()); else ok = 1'b0;
        s.writes--;
      end
      while (s.beats > target.beats) begin
        if (beat_q.size() != 0) void'(beat_q.pop_back()); else ok = 1'b0;
        s.beats--;
      end
      s = target;

      // A clear after the target state still holds once its events are gone.
      for (int bit_index = 0; bit_index < SUMMARY_BITS; bit_index++)
        if (clear_tally[bit_index] > s.tally[SUMMARY_COUNTER[bit_index]])
          clear_tally[bit_index] = s.tally[SUMMARY_COUNTER[bit_index]];
      return ok;
    endfunction

    // -- registers -----------------------------------------------------------
    function logic [SUMMARY_BITS-1:0] error_summary();
      logic [SUMMARY_BITS-1:0] bits;
      for (int bit_index = 0; bit_index < SUMMARY_BITS; bit_index++)
        bits[bit_index] = s.tally[SUMMARY_COUNTER[bit_index]] > clear_tally[bit_index];
      return bits;
    endfunction

    function logic [1:0] reg_status(logic [7:0] address);
      return (address < NUM_REGS) ? RING_DONE : RING_NO_REGISTER;
    endfunction

    function logic [31:0] reg_read(logic [7:0] address);
      case (address)
        REG_ID:             return ID_VALUE;
        REG_REPLAY_TIMEOUT: return {16'h0000, timeout};
        REG_STATUS:         return {4'h0, s.count, 13'h0000, |error_summary(), s.restart,
                                    s.mode != RX_FLITS};
        REG_SCRATCH:        return scratch;
        REG_ERROR_SUMMARY:  return 32'(error_summary());
        default:            return (address < NUM_REGS) ? regs[address] : '0;
      endcase
    endfunction

    function void reg_write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_REPLAY_TIMEOUT: timeout = data[15:0];
        REG_SCRATCH:        scratch = data;
        REG_ERROR_SUMMARY:
          for (int bit_index = 0; bit_index < SUMMARY_BITS; bit_index++)
            if (data[bit_index]) clear_tally[bit_index] = s.tally[SUMMARY_COUNTER[bit_index]];
        default: if (address >= REG_CRC_ERRORS && address < NUM_REGS) regs[address] = '0;
      endcase
    endfunction

    function int timeout_cycles();
      return (timeout == 0) ? 1 : int'(timeout);
    endfunction

    // -- status --------------------------------------------------------------
    function bit drained();
      return ack_q.size() == 0 && replay_q.size() == 0 && proto_q.size() == 0
          && read_q.size() == 0 && write_q.size() == 0 && beat_q.size() == 0;
    endfunction

    function string pending();
      return $sformatf("mode %s restart %0d count %0d resume %0d; waiting: %0d acks, %0d replays, %0d protocol errors, %0d reads, %0d writes, %0d beats",
                       s.mode.name(), s.restart, s.count, s.resume, ack_q.size(), replay_q.size(),
                       proto_q.size(), read_q.size(), write_q.size(), beat_q.size());
    endfunction

  endclass

endpackage
