// ---------------------------------------------------------------------------
// dlrx_flit_asm.sv  word phase, flit kind and flit register
// ---------------------------------------------------------------------------

module dlrx_flit_asm
  import dlrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_enable,

  // word register
  input  logic         word_valid,
  input  logic [255:0] word_data,

  // tracker
  input  logic         discarding,
  input  logic         drop_now,
  input  logic         realign,
  input  logic [2:0]   realign_count,

  // stage 0
  output logic         data_flit,

  // stage 1
  output logic         s1_valid,
  output word_kind_t   s1_kind,
  output logic [11:0]  s1_seq,
  output logic [2:0]   s1_runlen,
  output logic [1:0]   s1_type,
  output logic         w0_has_commands,
  output logic         w0_bad_opcode,
  output logic [2:0]   w0_write_slots,

  output logic [511:0] flit_data
);

  // ---------------------------------------------------------------------------
  // Word kind
  // ---------------------------------------------------------------------------
  logic       phase_q;
  logic [2:0] remaining_q;
  logic       s1_valid_q;
  word_kind_t s1_kind_q;

  logic       discard_mode;
  logic       phase_now;
  logic [2:0] remaining_now;
  logic [2:0] predicted;
  word_kind_t kind;
  logic       low_load;
  logic       high_load;

  logic [1:0] word_type;
  logic [2:0] word_runlen;

  assign word_type   = word_data[TYPE_LSB +: 2];
  assign word_runlen = word_data[RUNLEN_LSB +: 3];

  assign discard_mode  = (discarding & !realign) | drop_now;
  assign phase_now     = realign ? s1_valid_q : phase_q;
  assign remaining_now = realign ? realign_count : remaining_q;

  // The run length of a control position flit is taken as if its checks pass.
  // The tracker corrects it two cycles later through realign.
  always_comb begin
    if (word_runlen <= 3'(MAX_RUNLEN))
      predicted = word_runlen;
    else if (word_type == TYPE_REPLAY)
      predicted = '0;
    else
      predicted = 3'(MAX_RUNLEN);
  end

  always_comb begin
    if (!word_valid)
      kind = KIND_NONE;
    else if (discard_mode)
      kind = KIND_DISCARD;
    else if (remaining_now != '0)
      kind = phase_now ? KIND_DATA1 : KIND_DATA0;
    else
      kind = phase_now ? KIND_CTRL1 : KIND_CTRL0;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phase_q     <= 1'b0;
      remaining_q <= '0;
    end else if (discard_mode) begin
      phase_q     <= 1'b0;
      remaining_q <= '0;
    end else if (word_valid) begin
      phase_q <= !phase_now;
      if (kind == KIND_DATA1)
        remaining_q <= remaining_now - 3'd1;
      else if (kind == KIND_CTRL1)
        remaining_q <= predicted;
      else
        remaining_q <= remaining_now;
    end else begin
      phase_q     <= phase_now;
      remaining_q <= remaining_now;
    end
  end

  assign data_flit = kind == KIND_DATA1;

  // ---------------------------------------------------------------------------
  // Stage 1
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_valid_q <= 1'b0;
      s1_kind_q  <= KIND_NONE;
    end else begin
      s1_valid_q <= word_valid;
      s1_kind_q  <= kind;
    end
  end

  // The word after a decided flit always opens the next flit.
  always_comb begin
    if (!s1_valid_q)
      s1_kind = KIND_NONE;
    else if (realign)
      s1_kind = (realign_count != '0) ? KIND_DATA0 : KIND_CTRL0;
    else if (drop_now)
      s1_kind = KIND_DISCARD;
    else
      s1_kind = s1_kind_q;
  end

  assign s1_valid = s1_valid_q;

  // link fields of every word
  always_ff @(posedge clk) begin
    if (word_valid) begin
      s1_seq    <= word_data[SEQ_LSB +: 12];
      s1_runlen <= word_runlen;
      s1_type   <= word_type;
    end
  end

  // command summary of every word that may open a flit
  logic [1:0] op0;
  logic [1:0] op1;
  logic [2:0] slots0;
  logic [2:0] slots1;

  assign op0    = word_data[CMD0_LSB +: 2];
  assign op1    = word_data[CMD1_LSB +: 2];
  assign slots0 = (op0 == OP_WRITE) ? (word_data[CMD0_LSB + 2] ? 3'd2 : 3'd1) : 3'd0;
  assign slots1 = (op1 == OP_WRITE) ? (word_data[CMD1_LSB + 2] ? 3'd2 : 3'd1) : 3'd0;

  always_ff @(posedge clk) begin
    if (low_load) begin
      w0_has_commands <= (op0 != OP_EMPTY) | (op1 != OP_EMPTY);
      w0_bad_opcode   <= (op0 == OP_UNKNOWN) | (op1 == OP_UNKNOWN);
      w0_write_slots  <= slots0 + slots1;
    end
  end

  // ---------------------------------------------------------------------------
  // Flit register
  // ---------------------------------------------------------------------------
  logic         low_clk;
  logic         high_clk;
  logic [255:0] low_q;
  logic [255:0] high_q;

  assign low_load  = (kind == KIND_DISCARD) | (kind == KIND_DATA0) | (kind == KIND_CTRL0);
  assign high_load = kind == KIND_DATA1;

  dlrx_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  dlrx_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= word_data;
  end

  always_ff @(posedge high_clk) begin
    high_q <= word_data;
  end

  assign flit_data = {high_q, low_q};

endmodule
