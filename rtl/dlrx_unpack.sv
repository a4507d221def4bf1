// ---------------------------------------------------------------------------
// dlrx_unpack.sv  splits released entries into queued commands
// ---------------------------------------------------------------------------

module dlrx_unpack
  import dlrx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,

  // released staging entry, held for two cycles
  input  logic                      entry_valid,
  input  logic [127:0]              entry_data,
  output logic                      entry_done,

  // command queues
  output logic                      rd_valid,
  output logic [RD_QUEUE_WIDTH-1:0] rd_data,
  output logic                      wr_valid,
  output logic [WR_QUEUE_WIDTH-1:0] wr_data,

  output logic                      event_read,
  output logic                      event_write
);

  logic [63:0]            cmd0;
  logic [63:0]            cmd1;
  logic                   both;
  logic                   second_q;
  logic                   emit;
  logic [63:0]            command;
  logic [1:0]             opcode;
  logic [ORDER_WIDTH-1:0] order_q;
  logic [SLOT_WIDTH-1:0]  slot_q;

  assign cmd0 = entry_data[CMD0_LSB +: 64];
  assign cmd1 = entry_data[CMD1_LSB +: 64];
  assign both = (cmd0[1:0] != OP_EMPTY) & (cmd1[1:0] != OP_EMPTY);

  // cmd0 goes first, and an empty slot is skipped
  assign emit       = entry_valid | second_q;
  assign command    = (second_q | (cmd0[1:0] == OP_EMPTY)) ? cmd1 : cmd0;
  assign opcode     = command[1:0];
  assign entry_done = (entry_valid & !both) | second_q;

  assign rd_valid = emit & (opcode == OP_READ);
  assign wr_valid = emit & (opcode == OP_WRITE);
  assign rd_data  = {order_q, command};
  assign wr_data  = {order_q, slot_q, command};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      second_q    <= 1'b0;
      order_q     <= '0;
      slot_q      <= '0;
      event_read  <= 1'b0;
      event_write <= 1'b0;
    end else begin
      second_q    <= entry_valid & both;
      event_read  <= rd_valid;
      event_write <= wr_valid;

      if (emit)
        order_q <= order_q + 1'b1;

      if (wr_valid)
        slot_q <= slot_q + (command[2] ? 8'd2 : 8'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  property p_entry_spacing;
    @(posedge clk) disable iff (!rst_sync_n) !(entry_valid && second_q);
  endproperty

  a_entry_spacing : assert property (p_entry_spacing);

endmodule
