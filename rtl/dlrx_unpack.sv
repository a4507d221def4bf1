// ---------------------------------------------------------------------------
// dlrx_unpack.sv  splits released entries into queued commands
// ---------------------------------------------------------------------------

module dlrx_unpack
  import dlrx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,

  // released staging entry, held until the next staging read
  input  logic                      entry_valid,
  input  logic [127:0]              entry_data,
  output logic                      entry_done,
  output logic                      busy,

  // command queues
  input  logic                      rd_room,
  input  logic                      wr_room,
  output logic                      rd_valid,
  output logic [RD_QUEUE_WIDTH-1:0] rd_data,
  output logic                      wr_valid,
  output logic [WR_QUEUE_WIDTH-1:0] wr_data,

  output logic                      event_read,
  output logic                      event_write
);

  logic [63:0]            cmd0;
  logic [63:0]            cmd1;
  logic                   active;
  logic                   hold_q;
  logic                   second_q;
  logic                   use_cmd1;
  logic                   last;
  logic                   blocked;
  logic                   go;
  logic [63:0]            command;
  logic [1:0]             opcode;
  logic [ORDER_WIDTH-1:0] order_q;
  logic [SLOT_WIDTH-1:0]  slot_q;

  assign cmd0 = entry_data[CMD0_LSB +: 64];
  assign cmd1 = entry_data[CMD1_LSB +: 64];

  // cmd0 goes first, and an empty slot is skipped
  assign active   = entry_valid | hold_q;
  assign use_cmd1 = second_q | (cmd0[1:0] == OP_EMPTY);
  assign command  = use_cmd1 ? cmd1 : cmd0;
  assign opcode   = command[1:0];
  assign last     = use_cmd1 | (cmd1[1:0] == OP_EMPTY);

  // A command waits here while its queue is full, and so does every later one
  assign blocked = ((opcode == OP_READ) & !rd_room) | ((opcode == OP_WRITE) & !wr_room);
  assign go      = active & !blocked;

  assign entry_done = go & last;
  assign busy       = hold_q;

  assign rd_valid = go & (opcode == OP_READ);
  assign wr_valid = go & (opcode == OP_WRITE);
  assign rd_data  = {order_q, command};
  assign wr_data  = {order_q, slot_q, command};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_q      <= 1'b0;
      second_q    <= 1'b0;
      order_q     <= '0;
      slot_q      <= '0;
      event_read  <= 1'b0;
      event_write <= 1'b0;
    end else begin
      event_read  <= rd_valid;
      event_write <= wr_valid;

      if (go) begin
        hold_q   <= !last;
        second_q <= !last;
      end else begin
        hold_q   <= active;
      end

      if (go)
        order_q <= order_q + 1'b1;

      if (wr_valid)
        slot_q <= slot_q + (command[2] ? 8'd2 : 8'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The entry register is overwritten by the next staging read, which must
  // therefore wait until the held entry is done. Unknown operands are
  // skipped, because the reset synchronizer can release before the first
  // reset when a four-state run starts from X.
  property p_entry_spacing;
    @(posedge clk) disable iff (rst_sync_n !== 1'b1 || $isunknown({entry_valid, hold_q}))
      !(entry_valid && hold_q);
  endproperty

  a_entry_spacing : assert property (p_entry_spacing);

endmodule
