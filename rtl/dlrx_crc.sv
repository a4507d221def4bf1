// ---------------------------------------------------------------------------
// dlrx_crc.sv  run CRC and replay flit self-check
// ---------------------------------------------------------------------------

module dlrx_crc
  import dlrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,

  // word register
  input  logic         word_valid,
  input  logic [255:0] word_data,

  // run control for the stage 1 word
  input  logic         acc_clear,
  input  logic         acc_restore,
  input  logic         acc_start,
  input  logic         acc_save,
  input  logic         acc_close,
  input  logic         pair_cut,

  // checks of the stage 2 word
  output logic         run_ok,
  output logic         pair_ok
);

  // ---------------------------------------------------------------------------
  // Matrices
  // ---------------------------------------------------------------------------
  // A word is taken from bit 255 down to bit 0. Over one word the register
  // moves as next = A * state ^ M * word, with A and M from the polynomial.
  // The run register holds A * state rather than the state, so that a check
  // is one XOR and a compare, and the next word's A * M * word comes from
  // stage 1. Rows are stepped with the transpose of the one-bit shift.
  function automatic logic [35:0] row_step(logic [35:0] row);
    row_step = {^(row & CRC_POLY), row[35:1]};
  endfunction

  function automatic logic [35:0] bit_step(logic [35:0] state);
    bit_step = {state[34:0], 1'b0} ^ (state[35] ? CRC_POLY : 36'd0);
  endfunction

  // row i of A^skip * M
  function automatic logic [255:0] word_row(int i, int skip);
    logic [35:0] row;
    row = 36'd1 << i;
    for (int j = 0; j < skip; j++)
      row = row_step(row);
    for (int j = 0; j < WORD_WIDTH; j++) begin
      word_row[j] = ^(row & CRC_POLY);
      row = row_step(row);
    end
  endfunction

  // row i of M with the CRC field taken as zero, plus the received field bit
  function automatic logic [255:0] check_row(int i);
    check_row = word_row(i, 0);
    check_row[CRC_LSB +: CRC_WIDTH] = 36'd1 << i;
  endfunction

  // row i of A
  function automatic logic [35:0] advance_row(int i);
    advance_row = 36'd1 << i;
    for (int j = 0; j < WORD_WIDTH; j++)
      advance_row = row_step(advance_row);
  endfunction

  // all ones advanced over a number of words
  function automatic logic [35:0] ones_advanced(int words);
    ones_advanced = '1;
    for (int j = 0; j < words * WORD_WIDTH; j++)
      ones_advanced = bit_step(ones_advanced);
  endfunction

  localparam logic [35:0] RUN_START  = ones_advanced(1);
  localparam logic [35:0] PAIR_START = ones_advanced(2);

  // ---------------------------------------------------------------------------
  // Stage 1: word contributions
  // ---------------------------------------------------------------------------
  logic [35:0] advanced_term;
  logic [35:0] check_term;
  logic        s1_valid;
  logic [35:0] s1_advanced;
  logic [35:0] s1_check;

  for (genvar i = 0; i < CRC_WIDTH; i++) begin : g_word
    localparam logic [255:0] ADVANCED_ROW = word_row(i, WORD_WIDTH);
    localparam logic [255:0] CHECK_ROW    = check_row(i);

    assign advanced_term[i] = ^(word_data & ADVANCED_ROW);
    assign check_term[i]    = ^(word_data & CHECK_ROW);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      s1_advanced <= advanced_term;
      s1_check    <= check_term;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: run accumulation and compare
  // ---------------------------------------------------------------------------
  logic [35:0] run_q;
  logic [35:0] saved_q;
  logic [35:0] prev_q;
  logic        prev_valid_q;

  logic [35:0] run_advanced;
  logic [35:0] saved_advanced;
  logic [35:0] base;
  logic [35:0] base_advanced;

  for (genvar i = 0; i < CRC_WIDTH; i++) begin : g_advance
    localparam logic [35:0] ADVANCE_ROW = advance_row(i);

    assign run_advanced[i]   = ^(run_q & ADVANCE_ROW);
    assign saved_advanced[i] = ^(saved_q & ADVANCE_ROW);
  end

  // Restore and start are late selects, so every product is built. A run
  // started at an accepted replay flit begins from RUN_START, which one word
  // advances to PAIR_START.
  assign base          = acc_restore ? saved_q        : (acc_start ? RUN_START  : run_q);
  assign base_advanced = acc_restore ? saved_advanced : (acc_start ? PAIR_START : run_advanced);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      run_q        <= RUN_START;
      saved_q      <= RUN_START;
      prev_q       <= '0;
      prev_valid_q <= 1'b0;
      run_ok       <= 1'b0;
      pair_ok      <= 1'b0;
    end else begin
      if (acc_clear)
        run_q <= RUN_START;
      else if (s1_valid & acc_close)
        run_q <= RUN_START;
      else if (s1_valid)
        run_q <= base_advanced ^ s1_advanced;
      else
        run_q <= base;

      if (s1_valid & acc_save)
        saved_q <= base;

      if (s1_valid)
        prev_q <= s1_advanced;

      if (s1_valid)
        prev_valid_q <= 1'b1;
      else if (pair_cut)
        prev_valid_q <= 1'b0;

      run_ok  <= (run_q ^ s1_check) == '0;
      pair_ok <= s1_valid & prev_valid_q & !pair_cut & ((prev_q ^ PAIR_START ^ s1_check) == '0);
    end
  end

endmodule
