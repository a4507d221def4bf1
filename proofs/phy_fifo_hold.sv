// ---------------------------------------------------------------------------
// phy_fifo_hold.sv  PHY FIFO against its hold_age mutant
// ---------------------------------------------------------------------------

// Both FIFOs take the block's own reset synchronizers and ports, and every
// other unit of the block sees only their outputs, so equal outputs here
// mean equal ports of the block.
module phy_fifo_hold (
  input  logic         clk,
  input  logic         phy_clk,
  input  logic         rst_n,
  input  logic         phy_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         phy_rx_valid,
  input  logic [255:0] phy_rx_data
);

  logic rst_sync_n;
  logic phy_rst_sync_n;

  dlrx_reset_sync u_rst_sync_core (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  dlrx_reset_sync u_rst_sync_phy (
    .clk        (phy_clk),
    .rst_in_n   (phy_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (phy_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  logic         original_word_valid;
  logic [255:0] original_word_data;
  logic         original_flush;
  logic         mutant_word_valid;
  logic [255:0] mutant_word_data;
  logic         mutant_flush;

  dlrx_phy_fifo #(
    .WIDTH (256),
    .DEPTH (8)
  ) original (
    .phy_clk        (phy_clk),
    .phy_rst_sync_n (phy_rst_sync_n),
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .rst_n          (rst_n),
    .phy_rst_n      (phy_rst_n),
    .scan_en        (scan_en),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_data    (phy_rx_data),
    .word_valid     (original_word_valid),
    .word_data      (original_word_data),
    .flush          (original_flush)
  );

  dlrx_phy_fifo_mutant #(
    .WIDTH (256),
    .DEPTH (8)
  ) mutant (
    .phy_clk        (phy_clk),
    .phy_rst_sync_n (phy_rst_sync_n),
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .rst_n          (rst_n),
    .phy_rst_n      (phy_rst_n),
    .scan_en        (scan_en),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_data    (phy_rx_data),
    .word_valid     (mutant_word_valid),
    .word_data      (mutant_word_data),
    .flush          (mutant_flush)
  );

  // ---------------------------------------------------------------------------
  // State of the two copies
  // ---------------------------------------------------------------------------
  logic [7:0] same_entry;
  logic [8:0] same_gate;

  for (genvar i = 0; i < 8; i++) begin : g_same
    assign same_entry[i] = original.g_entry[i].entry == mutant.g_entry[i].entry;
    assign same_gate[i]  = original.g_entry[i].u_entry_gate.u_icg.enable_latched
                        == mutant.g_entry[i].u_entry_gate.u_icg.enable_latched;
  end

  assign same_gate[8] = original.u_word_gate.u_icg.enable_latched == mutant.u_word_gate.u_icg.enable_latched;

  // Everything but bit 1 of hold_age
  logic same_state;

  assign same_state = (original.write_hold                   == mutant.write_hold)
                   && (original.hold_age[0]                  == mutant.hold_age[0])
                   && (original.write_wrapped                == mutant.write_wrapped)
                   && (original.write_count                  == mutant.write_count)
                   && (original.write_gray                   == mutant.write_gray)
                   && (original.u_read_gray_sync.sync_stage  == mutant.u_read_gray_sync.sync_stage)
                   && (original.u_write_gray_sync.sync_stage == mutant.u_write_gray_sync.sync_stage)
                   && (original.u_write_hold_sync.sync_stage == mutant.u_write_hold_sync.sync_stage)
                   && (original.read_count                   == mutant.read_count)
                   && (original.read_index_copy              == mutant.read_index_copy)
                   && (original.read_gray                    == mutant.read_gray)
                   && (original.word_data                    == mutant.word_data)
                   && (original.reset_trail                  == mutant.reset_trail)
                   && (original.word_valid                   == mutant.word_valid)
                   && (same_entry == '1)
                   && (same_gate == '1);

  // Each copy of the read index equals the index bits of read_count
  logic [7:0] original_copy_agrees;
  logic [7:0] mutant_copy_agrees;

  for (genvar k = 0; k < 8; k++) begin : g_copy
    assign original_copy_agrees[k] = original.read_index_copy[k] == original.read_count[2:0];
    assign mutant_copy_agrees[k]   = mutant.read_index_copy[k] == mutant.read_count[2:0];
  end

  // The mutant's bit can stay up for one edge after the hold has fallen, or
  // after a new reset sets the hold again while the synchronized reset is
  // still low and blocks writes.
  logic age_apart;
  logic age_harmless;

  assign age_apart    = original.hold_age[1] != mutant.hold_age[1];
  assign age_harmless = mutant.hold_age[1] && !original.hold_age[0]
                     && (!original.write_hold || !u_rst_sync_phy.reset_stage[1]);

  // Right after the hold falls, the PHY reset synchronizer is either released
  // or newly cleared, never half-way, so a reset sampled at the next edge
  // lasts two edges. The clocks can stop for any length of time, so
  // induction needs this as a lemma.
  logic hold_fell;
  logic stage_settled;

  assign hold_fell     = !original.write_hold && original.hold_age[0];
  assign stage_settled = u_rst_sync_phy.reset_stage[1] == u_rst_sync_phy.reset_stage[0];

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  logic first;

  first_step u_first (
    .first (first)
  );

  always_comb begin
    // Both copies start from one arbitrary state, and the PHY reset is
    // asserted at power-up. The read index copies start equal to the index
    // bits of read_count, as every write hold or pop leaves them.
    if (first) begin
      equal_start: assume (same_state && original.hold_age == mutant.hold_age);
      copies_start: assume (original_copy_agrees == '1 && mutant_copy_agrees == '1);
      power_up_reset: assume (!phy_rst_n);
    end

    // Functional operation
    scan_shift_off: assume (!scan_en);
`ifndef ONE_EDGE_RESET
    scan_mode_off: assume (!scan_mode);
`endif
  end

  // ---------------------------------------------------------------------------
  // Ports and lemmas
  // ---------------------------------------------------------------------------
  always_comb begin
    same_word_valid: assert (original_word_valid == mutant_word_valid);
    same_word_data: assert (original_word_data == mutant_word_data);
    same_flush: assert (original_flush == mutant_flush);
`ifndef PORTS_ONLY
    lemma_same_state: assert (same_state);
    lemma_copies: assert (original_copy_agrees == '1 && mutant_copy_agrees == '1);
    lemma_age: assert (!age_apart || age_harmless);
    lemma_stage: assert (u_rst_sync_phy.reset_stage != 2'b10);
    lemma_hold_fell: assert (!hold_fell || stage_settled);
`endif
  end

endmodule
