// ---------------------------------------------------------------------------
// ring_tb.sv  unit testbench of the ring node and registers
// ---------------------------------------------------------------------------
`timescale 1ps/100fs

module ring_tb;

  localparam logic [7:0]  NODE_ID          = 8'h2A;
  localparam int          CLK_HIGH         = 455;
  localparam int          CLK_LOW          = 454;
  localparam int          RING_HALF        = 5000;
  localparam int          REPLY_LIMIT      = 16;
  localparam logic [31:0] ID_VALUE         = 32'h444C_5258;

  typedef int unsigned unsigned_t;

  typedef struct packed {
    logic [11:0] reserved;
    logic [1:0]  status;
    logic        reply;
    logic        write;
    logic [7:0]  node;
    logic [7:0]  address;
    logic [31:0] data;
  } packet_t;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the units
  // ---------------------------------------------------------------------------
  logic        clk             = 1'b0;
  logic        ring_clk        = 1'b0;
  logic        rst_n           = 1'b0;
  logic        ring_rst_n      = 1'b0;
  logic        rst_sync_n;
  logic        ring_rst_sync_n;

  logic        ring_in_valid   = 1'b0;
  logic [63:0] ring_in_data    = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;

  logic        event_crc_error      = 1'b0;
  logic        event_seq_gap        = 1'b0;
  logic        event_replay_request = 1'b0;
  logic        event_protocol_error = 1'b0;
  logic        event_overrun        = 1'b0;
  logic [2:0]  event_good_flits     = 3'd0;
  logic        event_read_command   = 1'b0;
  logic        event_write_command  = 1'b0;
  logic        status_discarding    = 1'b1;
  logic        status_restart       = 1'b1;
  logic [11:0] status_expected_seq  = 12'd0;
  logic [15:0] replay_timeout;

  dlrx_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  dlrx_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_in_n   (ring_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (ring_rst_sync_n)
  );

  dlrx_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_node (
    .ring_clk          (ring_clk),
    .ring_rst_sync_n   (ring_rst_sync_n),
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (1'b0),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_status     (access_status),
    .access_read_data  (access_read_data)
  );

  dlrx_regs u_regs (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .test_enable          (1'b0),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_status        (access_status),
    .access_read_data     (access_read_data),
    .event_crc_error      (event_crc_error),
    .event_seq_gap        (event_seq_gap),
    .event_replay_request (event_replay_request),
    .event_protocol_error (event_protocol_error),
    .event_overrun        (event_overrun),
    .event_good_flits     (event_good_flits),
    .event_read_command   (event_read_command),
    .event_write_command  (event_write_command),
    .status_discarding    (status_discarding),
    .status_restart       (status_restart),
    .status_expected_seq  (status_expected_seq),
    .replay_timeout       (replay_timeout)
  );

  // ---------------------------------------------------------------------------
  // Random numbers (xorshift, the same in every simulator)
  // ---------------------------------------------------------------------------
  unsigned_t random_state = 32'h2468_ACE1;

  function automatic unsigned_t random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % unsigned_t'(high - low + 1));
  endfunction

  int clk_phase;
  int ring_phase;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (unsigned_t'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    clk_phase  = random_range(1, CLK_HIGH + CLK_LOW);
    ring_phase = random_range(1, 2 * RING_HALF);
  end

  initial begin
    #1;
    #(clk_phase);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  initial begin
    #1;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register model, checked at the access port in the clk domain
  // ---------------------------------------------------------------------------
  logic [15:0]       model_replay_timeout;
  logic [31:0]       model_scratch;
  logic [7:0][31:0]  model_counter;
  logic [3:0]        model_summary;
  logic [7:0][2:0]   event_registered;
  logic              expect_done     = 1'b0;
  logic [1:0]        expect_status;
  logic [31:0]       expect_data;
  logic [1:0]        last_done_status;
  logic [31:0]       last_done_data;
  int                accesses_seen   = 0;
  bit                events_on       = 1'b0;
  logic              rst_sync_n_previous = 1'b0;

  function automatic logic [7:0][2:0] current_events();
    logic [7:0][2:0] value;
    value[0] = {2'b00, event_crc_error};
    value[1] = {2'b00, event_seq_gap};
    value[2] = {2'b00, event_replay_request};
    value[3] = {2'b00, event_protocol_error};
    value[4] = {2'b00, event_overrun};
    value[5] = event_good_flits;
    value[6] = {2'b00, event_read_command};
    value[7] = {2'b00, event_write_command};
    return value;
  endfunction

  function automatic logic [31:0] model_read(logic [7:0] address, output logic found);
    found = 1'b1;
    case (address)
      8'h00:   return ID_VALUE;
      8'h01:   return {16'h0000, model_replay_timeout};
      8'h02:   return {4'h0, status_expected_seq, 13'h0000, |model_summary, status_restart, status_discarding};
      8'h03:   return model_scratch;
      8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B: begin
        return model_counter[3'(address - 8'h04)];
      end
      8'h0C:   return {28'h000_0000, model_summary};
      default: begin
        found = 1'b0;
        return 32'h0000_0000;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    logic        found;
    logic [31:0] value;
    logic [7:0]  clear;
    logic [3:0]  summary_clear;

    if (rst_sync_n_previous && replay_timeout !== (model_replay_timeout == 0 ? 16'd1 : model_replay_timeout)) begin
      fail($sformatf("replay_timeout %h for register %h", replay_timeout, model_replay_timeout));
    end
    rst_sync_n_previous = rst_sync_n;

    // Response of the access in the previous cycle
    if (expect_done) begin
      if (access_done !== 1'b1) begin
        fail("access_done missing one cycle after access_valid");
      end else if (access_status !== expect_status || access_read_data !== expect_data) begin
        fail($sformatf("access answered %0d %h, expected %0d %h",
                       access_status, access_read_data, expect_status, expect_data));
      end
      last_done_status = access_status;
      last_done_data   = access_read_data;
    end else if (access_done === 1'b1) begin
      fail("access_done without an access");
    end
    expect_done   = 1'b0;
    clear         = '0;
    summary_clear = '0;

    if (!rst_sync_n) begin
      model_replay_timeout = 16'h0200;
      model_scratch        = '0;
      model_counter        = '0;
      model_summary        = '0;
    end else begin
      if (access_valid) begin
        accesses_seen++;
        value         = model_read(access_address, found);
        expect_done   = 1'b1;
        expect_status = found ? 2'd0 : 2'd2;
        expect_data   = access_write ? access_write_data : value;
        if (access_write) begin
          if (access_address == 8'h01) begin
            model_replay_timeout = access_write_data[15:0];
          end
          if (access_address == 8'h03) begin
            model_scratch = access_write_data;
          end
          if (access_address >= 8'h04 && access_address <= 8'h0B) begin
            clear[3'(access_address - 8'h04)] = 1'b1;
          end
          if (access_address == 8'h0C) begin
            summary_clear = access_write_data[3:0];
          end
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (clear[i]) begin
          model_counter[i] = '0;
        end else if ({1'b0, model_counter[i]} + 33'(event_registered[i]) > 33'hFFFF_FFFF) begin
          model_counter[i] = '1;
        end else begin
          model_counter[i] = model_counter[i] + 32'(event_registered[i]);
        end
      end

      // An event sets its bit also at the edge of a write that clears it
      model_summary = (model_summary & ~summary_clear)
                    | {event_registered[4][0], event_registered[3][0], event_registered[1][0], event_registered[0][0]};
    end
    event_registered = current_events();

  end

  // Events, one clk cycle each
  always @(posedge clk) begin
    #100;
    if (events_on) begin
      event_crc_error      <= random_range(0, 3) == 0;
      event_seq_gap        <= random_range(0, 5) == 0;
      event_replay_request <= random_range(0, 5) == 0;
      event_protocol_error <= random_range(0, 1) == 0;
      event_overrun        <= random_range(0, 7) == 0;
      event_good_flits     <= 3'(random_range(0, 5));
      event_read_command   <= random_range(0, 1) == 0;
      event_write_command  <= random_range(0, 2) == 0;
    end else begin
      event_crc_error      <= 1'b0;
      event_seq_gap        <= 1'b0;
      event_replay_request <= 1'b0;
      event_protocol_error <= 1'b0;
      event_overrun        <= 1'b0;
      event_good_flits     <= 3'd0;
      event_read_command   <= 1'b0;
      event_write_command  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring output checks
  // ---------------------------------------------------------------------------
  longint    core_fall [1024];
  longint    core_rise [1024];
  int        core_resets      = 0;
  longint    ring_fall [1024];
  longint    ring_rise [1024];
  int        ring_resets      = 0;

  localparam longint NEVER    = 64'h7FFF_FFFF_FFFF;

  bit        breach_on        = 1'b0;

  logic      previous_valid   = 1'b0;
  packet_t   previous_packet;
  logic      previous_live    = 1'b0;

  bit        outstanding      = 1'b0;
  packet_t   outstanding_request;
  longint    outstanding_time;
  int        outstanding_cycles;
  int        outstanding_accesses;
  bit        reply_seen       = 1'b0;
  bit        arrived          = 1'b0;
  longint    arrival_time;
  int        reply_cycles;
  int        longest_reply    = 0;
  packet_t   reply_packet;

  int        replies          = 0;
  int        status_counts [4];
  int        forwarded        = 0;
  int        collisions       = 0;
  int        dropped_requests = 0;
  int        aborted          = 0;

  function automatic bit core_reset_between(longint from_ps, longint to_ps);
    for (int i = 0; i < core_resets; i++) begin
      if (core_fall[i] <= to_ps && core_rise[i] >= from_ps) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_throughout(longint from_ps, longint to_ps);
    for (int i = 0; i < core_resets; i++) begin
      if (core_fall[i] <= from_ps && core_rise[i] >= to_ps) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit ring_reset_between(longint from_ps, longint to_ps);
    for (int i = 0; i < ring_resets; i++) begin
      if (ring_fall[i] <= to_ps && ring_rise[i] >= from_ps) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!ring_rst_n && ring_out_valid) begin
      fail("ring_out_valid during a ring reset");
    end
  end

  always @(posedge clk) begin
    if (access_valid) begin
      outstanding_accesses++;
    end
  end

  always @(posedge ring_clk) begin
    packet_t out;
    bit      ours;
    out  = ring_out_data;
    ours = ring_out_valid && out.reply && out.node == NODE_ID && outstanding && !reply_seen
           && out.address == outstanding_request.address && out.write == outstanding_request.write;

    if (previous_live && ring_rst_sync_n && !breach_on) begin
      if (ours && !(previous_valid && ring_out_data == previous_packet)) begin
        reply_seen   = 1'b1;
        reply_packet = out;
        reply_cycles = int'(($time - arrival_time) / (2 * RING_HALF)) - 1;
        if (reply_cycles > REPLY_LIMIT) begin
          fail($sformatf("reply left %0d cycles after the request", reply_cycles));
        end
        if (reply_cycles > longest_reply) begin
          longest_reply = reply_cycles;
        end
        if (previous_valid) begin
          collisions++;
        end
      end else if (previous_valid) begin
        if (!ring_out_valid || ring_out_data != previous_packet) begin
          fail($sformatf("packet %h not forwarded (out %0b %h)", previous_packet, ring_out_valid, ring_out_data));
        end
        forwarded++;
      end else if (ring_out_valid) begin
        fail($sformatf("packet %h from nowhere", ring_out_data));
      end
    end

    if (outstanding && !reply_seen) begin
      outstanding_cycles++;
    end
    if (outstanding && !arrived && ring_in_valid && ring_in_data == outstanding_request) begin
      arrived      = 1'b1;
      arrival_time = $time;
    end

    previous_live   = ring_rst_sync_n;
    previous_valid  = ring_in_valid && (ring_in_data[49] || ring_in_data[47:40] != NODE_ID);
    previous_packet = ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------------
  task automatic send(input logic valid, input packet_t packet);
    @(posedge ring_clk);
    #100;
    ring_in_valid = valid;
    ring_in_data  = packet;
  endtask

  function automatic packet_t random_foreign();
    packet_t packet;
    packet          = {random_next(), random_next()};
    packet.reserved = '0;
    if (random_range(0, 3) == 0) begin
      packet.reply = 1'b1;
      while (packet.node == NODE_ID) begin
        packet.node = 8'(random_range(0, 255));
      end
    end else begin
      packet.reply  = 1'b0;
      packet.status = 2'd0;
      while (packet.node == NODE_ID) begin
        packet.node = 8'(random_range(0, 255));
      end
    end
    return packet;
  endfunction

  function automatic packet_t make_request(logic write, logic [7:0] address, logic [31:0] data);
    packet_t packet;
    packet         = '0;
    packet.write   = write;
    packet.node    = NODE_ID;
    packet.address = address;
    packet.data    = data;
    return packet;
  endfunction

  // Sends one access and checks its reply. With extra set, other traffic and
  // a second request for this node are sent while it is in flight. With
  // immediate set, the request is driven at once (half a picosecond later,
  // so never on a clock edge) and taken at the next edge.
  task automatic access(input packet_t request, input bit extra, input bit strict, input bit immediate = 1'b0);
    longint  start;
    int      idle;
    packet_t expected;

    outstanding          = 1'b1;
    outstanding_request  = request;
    outstanding_cycles   = 0;
    outstanding_accesses = 0;
    reply_seen           = 1'b0;
    arrived              = 1'b0;
    if (immediate) begin
      #0.5;
      ring_in_valid = 1'b1;
      ring_in_data  = request;
    end else begin
      send(1'b1, request);
    end
    start = $time;

    // A second request for this node arrives in the cycle after the first,
    // when the node is surely busy, unless a ring reset lost the first
    if (extra && random_range(0, 2) == 0 && previous_live) begin
      dropped_requests++;
      send(1'b1, make_request(1'b1, 8'h03, random_next()));
    end
    while (!reply_seen && outstanding_cycles <= REPLY_LIMIT + 1 && ring_rst_n) begin
      if (extra && random_range(0, 2) == 0) begin
        send(1'b1, random_foreign());
      end else begin
        send(1'b0, '0);
      end
    end
    send(1'b0, '0);
    outstanding = 1'b0;

    // A ring reset ends the wait, and the next access follows its release
    // at once, while the core side may still be finishing this one
    if (!reply_seen) begin
      if (!ring_reset_between(start - 20000, $time)) begin
        fail($sformatf("no reply to %h", request));
      end
      aborted++;
      wait (ring_rst_sync_n);
      return;
    end

    replies++;
    status_counts[reply_packet.status]++;
    expected          = request;
    expected.reply    = 1'b1;
    expected.status   = reply_packet.status;
    if (reply_packet.status == 2'd1) begin
      expected.data = request.write ? request.data : 32'h0;
      if (!core_reset_between(start - 40000, $time)) begin
        fail($sformatf("status 1 without a core reset for %h", request));
      end
    end else begin
      expected.data = last_done_data;
      if (outstanding_accesses != 1 || reply_packet.status != last_done_status) begin
        fail($sformatf("reply %h after %0d accesses", reply_packet, outstanding_accesses));
      end
      if (core_reset_throughout(start - 10000, $time)) begin
        fail($sformatf("status %0d during a core reset for %h", reply_packet.status, request));
      end
      if (strict && reply_packet.status != (request.address <= 8'h0C ? 2'd0 : 2'd2)) begin
        fail($sformatf("status %0d for address %h", reply_packet.status, request.address));
      end
    end
    if (reply_packet != expected) begin
      fail($sformatf("reply %h, expected %h", reply_packet, expected));
    end
    if (strict && reply_packet.status == 2'd1) begin
      fail($sformatf("status 1 with the core out of reset for %h", request));
    end
  endtask

  function automatic logic [7:0] random_address();
    if (random_range(0, 7) == 0) begin
      return 8'(random_range(13, 255));
    end
    return 8'(random_range(0, 12));
  endfunction

  task automatic random_access(input bit extra, input bit strict, input bit immediate = 1'b0);
    access(make_request(random_range(0, 2) == 0, random_address(), random_next()), extra, strict, immediate);
  endtask

  // Reads a register and returns its value
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    access(make_request(1'b0, address, 32'h0), 1'b0, 1'b1);
    value = reply_packet.data;
  endtask

  function automatic int random_width();
    if (random_range(0, 1) == 0) begin
      return random_range(500, 12000);
    end
    return random_range(12000, 300000);
  endfunction

  task automatic core_reset_pulse(int width);
    int index;
    index            = core_resets;
    core_resets++;
    rst_n            = 1'b0;
    core_fall[index] = $time;
    core_rise[index] = NEVER;
    #(width);
    rst_n            = 1'b1;
    core_rise[index] = $time;
  endtask

  task automatic ring_reset_pulse(int width);
    int index;
    index            = ring_resets;
    ring_resets++;
    ring_rst_n       = 1'b0;
    ring_fall[index] = $time;
    ring_rise[index] = NEVER;
    #(width);
    ring_rst_n       = 1'b1;
    ring_rise[index] = $time;
  endtask

  // ---------------------------------------------------------------------------
  // Ring rule breaches
  // ---------------------------------------------------------------------------
  // The node model below judges every packet one cycle after it arrives, when
  // its outcome is on ring_out. A request for this node taken while the node
  // is idle starts an access, which ends when its reply leaves.
  bit          node_busy            = 1'b0;
  packet_t     node_request;
  packet_t     node_reply;
  int          node_wait;
  longint      ring_edge            = 0;
  longint      take_edge;
  longint      reply_edge           = -10;
  longint      forward_edge         = -10;
  int          reply_latency        = 0;
  bit          breach_in_valid      = 1'b0;
  packet_t     breach_in_packet;
  logic [15:0] expected_timeout;
  logic [31:0] expected_scratch;

  int          breach_taken         = 0;
  int          breach_replies       = 0;
  int          breach_accesses      = 0;
  int          longest_breach_reply = 0;
  int          own_dropped          = 0;
  int          own_held_back        = 0;
  int          forwarded_busy       = 0;
  int          forwarded_idle       = 0;
  int          reply_drops          = 0;
  int          forwarded_before     = 0;
  int          forwarded_after      = 0;
  int          aimed_drops          = 0;
  int          readbacks            = 0;

  function automatic bit for_this_node(packet_t packet);
    return !packet.reply && packet.node == NODE_ID;
  endfunction

  // Reply of the registers, with their state updated
  function automatic packet_t expected_reply(packet_t request);
    packet_t reply;
    reply        = request;
    reply.reply  = 1'b1;
    reply.status = 2'd0;
    case (request.address)
      8'h00: begin
        if (!request.write) begin
          reply.data = ID_VALUE;
        end
      end
      8'h01: begin
        if (request.write) begin
          expected_timeout = request.data[15:0];
        end else begin
          reply.data = {16'h0000, expected_timeout};
        end
      end
      8'h02: begin
        if (!request.write) begin
          reply.data = {4'h0, status_expected_seq, 14'h0000, status_restart, status_discarding};
        end
      end
      8'h03: begin
        if (request.write) begin
          expected_scratch = request.data;
        end else begin
          reply.data = expected_scratch;
        end
      end
      default: begin
        reply.status = 2'd2;
        if (!request.write) begin
          reply.data = '0;
        end
      end
    endcase
    return reply;
  endfunction

  always @(posedge clk) begin
    if (breach_on && access_valid) begin
      breach_accesses++;
    end
  end

  always @(posedge ring_clk) begin
    packet_t out;
    bit      reply_now;

    if (breach_on) begin
      ring_edge++;
      out       = ring_out_data;
      reply_now = node_busy && ring_out_valid && out.reply && out.node == NODE_ID
                  && out.address == node_request.address && out.write == node_request.write
                  && !(breach_in_valid && out == breach_in_packet);
      if (node_busy) begin
        node_wait++;
      end

      if (reply_now) begin
        // Reply leaves, and a packet that arrived in the cycle before is lost
        breach_replies++;
        if (out != node_reply) begin
          fail($sformatf("reply %h to %h, expected %h", out, node_request, node_reply));
        end
        if (node_wait > longest_breach_reply) begin
          longest_breach_reply = node_wait;
        end
        node_busy     = 1'b0;
        reply_edge    = ring_edge;
        reply_latency = int'(ring_edge - take_edge);
        if (forward_edge == ring_edge - 1) begin
          forwarded_before++;
        end
        if (breach_in_valid && for_this_node(breach_in_packet)) begin
          own_dropped++;
        end else if (breach_in_valid) begin
          reply_drops++;
        end
      end else if (breach_in_valid && !for_this_node(breach_in_packet)) begin
        // Another node's packet or any reply
        if (!ring_out_valid || out != breach_in_packet) begin
          fail($sformatf("%h not forwarded (ring_out %0b %h), node %s", breach_in_packet,
                         ring_out_valid, out, node_busy ? "busy" : "idle"));
        end else begin
          if (node_busy) begin
            forwarded_busy++;
          end else begin
            forwarded_idle++;
          end
          if (ring_edge == reply_edge + 1) begin
            forwarded_after++;
          end
          forward_edge = ring_edge;
        end
      end else begin
        if (ring_out_valid) begin
          fail($sformatf("%h on ring_out, none due (in %0b %h, node %s)", out, breach_in_valid,
                         breach_in_packet, node_busy ? "busy" : "idle"));
        end
        if (breach_in_valid && node_busy) begin
          own_dropped++;
        end else if (breach_in_valid) begin
          breach_taken++;
          node_busy    = 1'b1;
          node_request = breach_in_packet;
          node_reply   = expected_reply(breach_in_packet);
          node_wait    = 0;
          take_edge    = ring_edge - 1;
        end
      end

      if (!reply_now && node_busy && node_wait >= REPLY_LIMIT) begin
        fail($sformatf("no reply to %h within %0d cycles", node_request, REPLY_LIMIT));
        node_busy = 1'b0;
      end
    end

    breach_in_valid  = ring_in_valid;
    breach_in_packet = ring_in_data;
  end

  // Whether a request for this node that arrives at the edge that takes the
  // reply off ring_out still meets the access is not stated, so none is sent
  // into that cycle.
  task automatic breach_send(input logic valid, input packet_t packet);
    @(posedge ring_clk);
    #100;
    if (valid && for_this_node(packet) && ring_out_valid && ring_out_data[49]
        && ring_out_data[47:40] == NODE_ID) begin
      valid = 1'b0;
      own_held_back++;
    end
    ring_in_valid = valid;
    ring_in_data  = packet;
  endtask

  // Idle until the model has judged every packet and the node is idle
  task automatic breach_settle();
    int cycles;
    repeat (2) breach_send(1'b0, '0);
    cycles = 0;
    while (node_busy && cycles < 2 * REPLY_LIMIT) begin
      breach_send(1'b0, '0);
      cycles++;
    end
    repeat (2) breach_send(1'b0, '0);
  endtask

  function automatic packet_t breach_foreign();
    packet_t packet;
    packet = random_foreign();
    if (packet.reply && random_range(0, 3) == 0) begin
      packet.node = NODE_ID;
    end
    return packet;
  endfunction

  function automatic packet_t breach_request();
    packet_t packet;
    logic [7:0] address;
    case (random_range(0, 5))
      0:       address = 8'h00;
      1:       address = 8'h01;
      2:       address = 8'h02;
      3, 4:    address = 8'h03;
      default: address = 8'(random_range(13, 255));
    endcase
    packet = make_request(random_range(0, 1) == 1, address, random_next());

    // A written zero acts as one, and its read value is not stated
    if (address == 8'h01) begin
      packet.data[15:0] = 16'(random_range(1, 65535));
    end
    return packet;
  endfunction

  // A second request for this node, offset cycles after the first, then a
  // read of the register it names
  task automatic breach_overlap(input packet_t first, input packet_t second, input int offset);
    breach_send(1'b1, first);
    repeat (offset - 1) breach_send(1'b0, '0);
    breach_send(1'b1, second);
    breach_settle();
    breach_send(1'b1, make_request(1'b0, second.address, random_next()));
    breach_settle();
    readbacks++;
  endtask

  // Packets for other nodes in every cycle of an access and past its reply.
  // The reply leaves within the run, so exactly one packet is lost.
  task automatic breach_stream(input packet_t first);
    int drops;
    drops = reply_drops;
    breach_send(1'b1, first);
    repeat (REPLY_LIMIT + 4) breach_send(1'b1, breach_foreign());
    breach_settle();
    if (reply_drops != drops + 1) begin
      fail($sformatf("%0d packets lost to the reply to %h", reply_drops - drops, first));
    end
  endtask

  // One packet timed to need ring_out as the reply leaves, by the latency of
  // the previous access, alone or between two others
  task automatic breach_meet(input packet_t first, input bit neighbours);
    int offset;
    int drops;
    offset = reply_latency - 1;
    drops  = reply_drops;
    breach_send(1'b1, first);
    for (int i = 1; i <= offset + 1; i++) begin
      if (i == offset || (neighbours && (i == offset - 1 || i == offset + 1))) begin
        breach_send(1'b1, breach_foreign());
      end else begin
        breach_send(1'b0, '0);
      end
    end
    breach_settle();
    if (reply_drops != drops) begin
      aimed_drops++;
    end
  endtask

  task automatic breach_cases(input int rounds);
    logic [31:0] value;
    bit          events_before;

    // The node model answers STATUS when it takes a request, so the
    // ERROR_SUMMARY bits are held at 0 while the breaches run
    events_before = events_on;
    events_on     = 1'b0;
    repeat (4) @(posedge clk);
    access(make_request(1'b1, 8'h0C, 32'h0000_000F), 1'b0, 1'b1);
    read_register(8'h0C, value);
    if (value != 32'h0) fail($sformatf("ERROR_SUMMARY %h after a clear of every bit", value));

    read_register(8'h01, value);
    expected_timeout = value[15:0];
    read_register(8'h03, value);
    expected_scratch = value;
    repeat (2) send(1'b0, '0);
    breach_on = 1'b1;

    // Overlapping requests for this node
    for (int offset = 1; offset <= 5; offset++) begin
      breach_overlap(make_request(1'b1, 8'h03, random_next()), make_request(1'b1, 8'h03, random_next()), offset);
      breach_overlap(make_request(1'b0, 8'h03, random_next()), make_request(1'b1, 8'h03, random_next()), offset);
      breach_overlap(make_request(1'b1, 8'h01, 32'h0000_0040 + offset),
                     make_request(1'b1, 8'h01, 32'h0000_0800 + offset), offset);
      breach_overlap(make_request(1'b0, 8'h00, random_next()), make_request(1'b1, 8'h03, random_next()), offset);
      breach_overlap(make_request(1'b1, 8'h03, random_next()), make_request(1'b0, 8'h03, random_next()), offset);
      breach_overlap(make_request(1'b1, 8'h80, random_next()), make_request(1'b1, 8'h03, random_next()), offset);
    end

    // A request for this node in every cycle of an access
    for (int n = 0; n < 4; n++) begin
      breach_send(1'b1, make_request(1'b1, 8'h03, random_next()));
      repeat (REPLY_LIMIT + 2) breach_send(1'b1, make_request(random_range(0, 1) == 1, 8'h03, random_next()));
      breach_settle();
      breach_send(1'b1, make_request(1'b0, 8'h03, random_next()));
      breach_settle();
      readbacks++;
    end

    // Through traffic around the reply
    for (int n = 0; n < 12; n++) begin
      breach_stream(breach_request());
    end
    for (int n = 0; n < 24; n++) begin
      breach_meet(breach_request(), n % 2 == 1);
    end

    // Random mix of all three
    for (int n = 0; n < rounds; n++) begin
      breach_send(1'b1, breach_request());
      repeat (random_range(4, 24)) begin
        case (random_range(0, 4))
          0, 1:    breach_send(1'b1, breach_foreign());
          2:       breach_send(1'b1, breach_request());
          default: breach_send(1'b0, '0);
        endcase
      end
      breach_settle();
    end

    breach_send(1'b1, make_request(1'b0, 8'h01, random_next()));
    breach_send(1'b1, make_request(1'b0, 8'h03, random_next()));
    breach_settle();
    breach_on = 1'b0;
    events_on = events_before;

    if (breach_accesses != breach_taken) begin
      fail($sformatf("%0d register accesses for %0d requests taken", breach_accesses, breach_taken));
    end
    if (breach_replies != breach_taken) begin
      fail($sformatf("%0d replies for %0d requests taken", breach_replies, breach_taken));
    end
    if (own_dropped == 0 || forwarded_busy == 0 || reply_drops == 0 || forwarded_before == 0
        || forwarded_after == 0 || aimed_drops == 0) begin
      fail("a breach case was never met");
    end
    $display("ring_tb: %0d breach accesses (longest %0d cycles), %0d own requests dropped in flight, %0d held back, %0d read back, %0d forwarded in flight, %0d forwarded idle, %0d dropped for a reply (%0d aimed), %0d forwarded just before and %0d just after a reply",
             breach_taken, longest_breach_reply, own_dropped, own_held_back, readbacks, forwarded_busy, forwarded_idle,
             reply_drops, aimed_drops, forwarded_before, forwarded_after);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    int          rounds;
    int          breach_rounds;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 60;
    end
    if (!$value$plusargs("breach_rounds=%d", breach_rounds)) begin
      breach_rounds = 150;
    end

    fork
      core_reset_pulse(30000 + random_range(0, 5000));
      ring_reset_pulse(30000 + random_range(0, 5000));
    join
    repeat (3) @(posedge ring_clk);

    // Reset values
    read_register(8'h00, value);
    read_register(8'h01, value);
    if (value != 32'h0000_0200) fail($sformatf("REPLAY_TIMEOUT reset value %h", value));
    read_register(8'h02, value);
    if (value != 32'h0000_0003) fail($sformatf("STATUS reset value %h", value));
    for (int a = 3; a <= 12; a++) begin
      read_register(8'(a), value);
      if (value != 32'h0) fail($sformatf("register %h reset value %h", a, value));
    end

    // REPLAY_TIMEOUT of zero acts as one
    access(make_request(1'b1, 8'h01, 32'hABCD_0000), 1'b0, 1'b1);
    access(make_request(1'b1, 8'h01, 32'h1234_5678), 1'b0, 1'b1);

    // Counting, clearing and saturating
    events_on = 1'b1;
    for (int n = 0; n < 40; n++) begin
      random_access(1'b0, 1'b1);
    end
    @(negedge clk);
    force u_regs.counter[5] = 32'hFFFF_FF00;
    force u_regs.counter[3] = 32'hFFFF_FFF0;
    release u_regs.counter[5];
    release u_regs.counter[3];
    model_counter[5]        = 32'hFFFF_FF00;
    model_counter[3]        = 32'hFFFF_FFF0;
    repeat (200) @(posedge clk);
    read_register(8'h09, value);
    if (value != 32'hFFFF_FFFF) fail($sformatf("GOOD_FLITS did not saturate: %h", value));
    read_register(8'h07, value);
    if (value != 32'hFFFF_FFFF) fail($sformatf("PROTOCOL_ERRORS did not saturate: %h", value));
    access(make_request(1'b1, 8'h09, 32'h0), 1'b0, 1'b1);
    read_register(8'h09, value);
    if (value > 32'd1000) fail($sformatf("GOOD_FLITS not cleared: %h", value));

    // Ring traffic with requests that break the ring rules
    for (int n = 0; n < 100; n++) begin
      random_access(1'b1, 1'b1);
    end

    // Breaches judged by the node model
    breach_cases(breach_rounds);

    // A ring reset as the core side acknowledges, and an access at once after
    // it, which must not take the old acknowledge for its own
    for (int n = 0; n < 8; n++) begin
      fork
        random_access(1'b0, 1'b0);
        begin
          @(posedge u_node.acknowledge);
          #(random_range(0, 3000));
          ring_reset_pulse(random_range(500, 3000));
        end
      join
      if (!ring_rst_sync_n) begin
        @(posedge ring_rst_sync_n);
      end
      #100;
      random_access(1'b0, 1'b1, 1'b1);
    end

    // Core and ring resets in mid-traffic, then alone with an access in the
    // first cycle after they end
    for (int n = 0; n < rounds; n++) begin
      int kind;
      kind = random_range(0, 2);
      fork
        begin
          #(random_range(0, 60000));
          if (kind < 2) begin
            core_reset_pulse(random_width());
          end else begin
            ring_reset_pulse(random_width());
          end
        end
        begin
          repeat (3) begin
            random_access(1'b1, 1'b0);
          end
        end
      join

      repeat (2) @(posedge ring_clk);
      #(random_range(0, 9800));
      if (kind < 2) begin
        core_reset_pulse(random_width());
      end else begin
        ring_reset_pulse(random_width());
        @(posedge ring_rst_sync_n);
        #100;
      end
      random_access(1'b0, 1'b1, 1'b1);
    end

    events_on = 1'b0;
    repeat (4) @(posedge ring_clk);
    $display("ring_tb: %0d replies (status 0: %0d, 1: %0d, 2: %0d, longest %0d cycles), %0d aborted, %0d forwarded, %0d dropped for a reply, %0d extra requests, %0d core and %0d ring resets",
             replies, status_counts[0], status_counts[1], status_counts[2], longest_reply, aborted, forwarded, collisions,
             dropped_requests, core_resets, ring_resets);
    if (errors != 0) begin
      $fatal(1, "ring_tb: FAIL with %0d errors", errors);
    end
    $display("ring_tb: PASS");
    $finish;
  end

endmodule
