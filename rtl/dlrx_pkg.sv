// ---------------------------------------------------------------------------
// dlrx_pkg.sv  shared constants of the dlrx block
// ---------------------------------------------------------------------------

package dlrx_pkg;

  // ---------------------------------------------------------------------------
  // Link words and CRC
  // ---------------------------------------------------------------------------
  localparam int          WORD_WIDTH = 256;
  localparam int          CRC_WIDTH  = 36;
  localparam logic [35:0] CRC_POLY   = 36'h8_F6CB_4C53;

  // word 1 fields of a control or replay flit
  localparam int CRC_LSB    = 192;
  localparam int SEQ_LSB    = 228;
  localparam int RUNLEN_LSB = 240;
  localparam int TYPE_LSB   = 244;

  localparam logic [1:0] TYPE_CONTROL = 2'b01;
  localparam logic [1:0] TYPE_REPLAY  = 2'b10;

  // command slots in word 0
  localparam int CMD0_LSB = 0;
  localparam int CMD1_LSB = 64;

  localparam logic [1:0] OP_EMPTY   = 2'b00;
  localparam logic [1:0] OP_READ    = 2'b01;
  localparam logic [1:0] OP_WRITE   = 2'b10;
  localparam logic [1:0] OP_UNKNOWN = 2'b11;

  localparam int MAX_RUNLEN = 4;

  // ---------------------------------------------------------------------------
  // Word kinds after flit assembly
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    KIND_NONE    = 3'd0,
    KIND_DISCARD = 3'd1,
    KIND_DATA0   = 3'd2,
    KIND_DATA1   = 3'd3,
    KIND_CTRL0   = 3'd4,
    KIND_CTRL1   = 3'd5
  } word_kind_t;

  // ---------------------------------------------------------------------------
  // Queue payloads
  // ---------------------------------------------------------------------------
  localparam int ORDER_WIDTH   = 16;
  localparam int SLOT_WIDTH    = 8;
  localparam int RD_QUEUE_WIDTH = ORDER_WIDTH + 64;
  localparam int WR_QUEUE_WIDTH = ORDER_WIDTH + SLOT_WIDTH + 64;

endpackage
