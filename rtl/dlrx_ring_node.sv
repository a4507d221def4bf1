// ---------------------------------------------------------------------------
// dlrx_ring_node.sv  register ring node and crossing to clk
// ---------------------------------------------------------------------------

module dlrx_ring_node #(
  parameter logic [7:0] NODE_ID = 8'h2A
) (
  input  logic        ring_clk,
  input  logic        ring_rst_sync_n,
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data
);

  typedef struct packed {
    logic [11:0] reserved;
    logic [1:0]  status;
    logic        reply;
    logic        write;
    logic [7:0]  node;
    logic [7:0]  address;
    logic [31:0] data;
  } packet_t;

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] START_WAIT_LIMIT  = 2'd3;

  packet_t     in_packet;
  packet_t     reply_packet;

  logic        core_ready_ring;
  logic        acknowledge_ring;
  logic        busy;
  logic        request;
  logic        take;
  logic        forward;
  logic        abort;
  logic        complete;
  logic        reply_send;
  logic [1:0]  start_wait;
  logic        reply_local;
  logic        held_clk;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        out_valid;

  logic        request_clk;
  logic        busy_clk;
  logic        reset_met;
  logic        armed;
  logic        waiting;
  logic        acknowledge;
  logic        stale;
  logic        reply_clk;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;

  // ---------------------------------------------------------------------------
  // Ring side (ring_clk)
  // ---------------------------------------------------------------------------

  assign in_packet = ring_in_data;

  assign take       = ring_in_valid && !in_packet.reply && (in_packet.node == NODE_ID) && !busy;
  assign forward    = ring_in_valid && (in_packet.reply || (in_packet.node != NODE_ID));
  assign abort      = busy && !core_ready_ring && (start_wait == START_WAIT_LIMIT);
  assign complete   = request && acknowledge_ring && core_ready_ring;
  assign reply_send = abort || complete;

  // A core in reset is given three cycles from the take to leave it before
  // the access is answered with status 1. The core's state arrives here two
  // cycles late, and an access just after a short core reset would otherwise
  // be refused for a reset it never met.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      start_wait <= '0;
    end else if (start_wait != START_WAIT_LIMIT) begin
      start_wait <= start_wait + 1'b1;
    end
  end

  // Access in flight. A crossing starts only once the acknowledge of the
  // previous one has dropped, which matters after a ring reset alone.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      busy    <= 1'b0;
      request <= 1'b0;
    end else if (reply_send) begin
      busy    <= 1'b0;
      request <= 1'b0;
    end else if (take) begin
      busy    <= 1'b1;
    end else if (busy && core_ready_ring && !acknowledge_ring) begin
      request <= 1'b1;
    end
  end

  // Request fields, held while the request is up
  dlrx_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write   <= in_packet.write;
    held_address <= in_packet.address;
    held_data    <= in_packet.data;
  end

  assign access_write      = held_write;
  assign access_address    = held_address;
  assign access_write_data = held_data;

  // Reply. An access that met a core reset carries the written data, or zero
  // for a read.
  assign reply_local = abort || (reply_status == STATUS_CORE_RESET);

  always_comb begin
    reply_packet          = '0;
    reply_packet.status   = abort ? STATUS_CORE_RESET : reply_status;
    reply_packet.reply    = 1'b1;
    reply_packet.write    = held_write;
    reply_packet.node     = NODE_ID;
    reply_packet.address  = held_address;
    if (!reply_local) begin
      reply_packet.data   = reply_data;
    end else if (held_write) begin
      reply_packet.data   = held_data;
    end
  end

  // Output register. A reply takes precedence over a packet to forward.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= reply_send || forward;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_send) begin
      ring_out_data <= reply_packet;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid && ring_rst_sync_n;

  // Crossings into ring_clk. Neither is cleared by the ring reset, so that the
  // first access after it sees the true state of the core side.
  dlrx_sync u_core_ready_sync (
    .clk        (ring_clk),
    .rst_sync_n (1'b1),
    .d          (rst_sync_n),
    .q          (core_ready_ring)
  );

  dlrx_sync u_acknowledge_sync (
    .clk        (ring_clk),
    .rst_sync_n (1'b1),
    .d          (acknowledge),
    .q          (acknowledge_ring)
  );

  // ---------------------------------------------------------------------------
  // Core side (clk)
  // ---------------------------------------------------------------------------

  // Not cleared by the core reset, so a request raised before the reset is
  // still seen after it
  dlrx_sync u_request_sync (
    .clk        (clk),
    .rst_sync_n (1'b1),
    .d          (request),
    .q          (request_clk)
  );

  // Access taken on the ring side, also not cleared by the core reset
  dlrx_sync u_busy_sync (
    .clk        (clk),
    .rst_sync_n (1'b1),
    .d          (busy),
    .q          (busy_clk)
  );

  // An access taken before the end of a core reset is marked during the
  // reset, and the mark lasts until the access is over. The request is
  // raised a ring cycle after the take, so a reset shorter than a ring_clk
  // period can be over before the request crosses, and only the mark
  // refuses it then.
  always_ff @(posedge clk) begin
    reset_met <= busy_clk && (reset_met || !rst_sync_n);
  end

  // A request that is up when the core side leaves reset crossed before or
  // during the reset, and a marked one met the reset before it crossed. Both
  // are answered with status 1 and not executed.
  assign access_valid = armed && request_clk;
  assign stale        = !armed && !waiting && !acknowledge && request_clk;

  // The core reset keeps an acknowledge up until the request drops. The ring
  // side sees the reset two cycles late and may still take the reply, so the
  // reply must not be marked stale under it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      armed       <= 1'b0;
      waiting     <= 1'b0;
      acknowledge <= acknowledge && request_clk;
    end else if (access_valid) begin
      armed       <= 1'b0;
      waiting     <= 1'b1;
    end else if (waiting) begin
      if (access_done) begin
        waiting     <= 1'b0;
        acknowledge <= 1'b1;
      end
    end else if (request_clk) begin
      acknowledge <= 1'b1;
    end else begin
      armed       <= !reset_met;
      acknowledge <= 1'b0;
    end
  end

  // Reply registers, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (stale) begin
      reply_status <= STATUS_CORE_RESET;
    end else if (access_done) begin
      reply_status <= access_status;
    end
  end

  dlrx_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_data <= access_read_data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Once the acknowledge is on its way, the ring side can load the reply at
  // any ring edge until it drops the request.
  property p_reply_held;
    @(posedge clk) disable iff ($isunknown({request, acknowledge, u_acknowledge_sync.sync_stage, reply_status, reply_data}))
      request && (acknowledge || (|u_acknowledge_sync.sync_stage)) |=> $stable(reply_status) && $stable(reply_data);
  endproperty

  a_reply_held : assert property (p_reply_held);

endmodule
