// ---------------------------------------------------------------------------
// gate_enables.sv  clock-gate enables and register changes in a bench run
// ---------------------------------------------------------------------------

// The testbench runs unchanged inside. At each falling clk edge the values
// of the last rising edge have settled, so an enable counts for the coming
// edge and a group has changed when it differs from the last sample.
module gate_enables;

  dlrx_tb tb ();

  // ---------------------------------------------------------------------------
  // Gates of the core clock added in release 1.3
  // ---------------------------------------------------------------------------
  localparam int GATES = 17;

  localparam string GATE_NAME [GATES] = '{
    "u_regs.g_counter[0].u_gate", "u_regs.g_counter[1].u_gate", "u_regs.g_counter[2].u_gate",
    "u_regs.g_counter[3].u_gate", "u_regs.g_counter[4].u_gate", "u_regs.g_counter[5].u_gate",
    "u_regs.g_counter[6].u_gate", "u_regs.g_counter[7].u_gate", "u_regs.u_rare_gate",
    "u_regs.u_scratch_gate", "u_regs.u_replay_timeout_gate", "u_regs.u_error_summary_gate",
    "u_regs.u_access_gate", "u_rd_queue.u_head_gate", "u_wr_queue.u_head_gate",
    "u_wdata.u_count_gate", "u_replay.u_timer_gate"
  };

  logic [GATES-1:0] enable;

  assign enable[0]  = tb.dut.u_regs.g_counter[0].u_gate.enable;
  assign enable[1]  = tb.dut.u_regs.g_counter[1].u_gate.enable;
  assign enable[2]  = tb.dut.u_regs.g_counter[2].u_gate.enable;
  assign enable[3]  = tb.dut.u_regs.g_counter[3].u_gate.enable;
  assign enable[4]  = tb.dut.u_regs.g_counter[4].u_gate.enable;
  assign enable[5]  = tb.dut.u_regs.g_counter[5].u_gate.enable;
  assign enable[6]  = tb.dut.u_regs.g_counter[6].u_gate.enable;
  assign enable[7]  = tb.dut.u_regs.g_counter[7].u_gate.enable;
  assign enable[8]  = tb.dut.u_regs.u_rare_gate.enable;
  assign enable[9]  = tb.dut.u_regs.u_scratch_gate.enable;
  assign enable[10] = tb.dut.u_regs.u_replay_timeout_gate.enable;
  assign enable[11] = tb.dut.u_regs.u_error_summary_gate.enable;
  assign enable[12] = tb.dut.u_regs.u_access_gate.enable;
  assign enable[13] = tb.dut.u_rd_queue.u_head_gate.enable;
  assign enable[14] = tb.dut.u_wr_queue.u_head_gate.enable;
  assign enable[15] = tb.dut.u_wdata.u_count_gate.enable;
  assign enable[16] = tb.dut.u_replay.u_timer_gate.enable;

  // ---------------------------------------------------------------------------
  // Register groups left on the free clock, and enables that were weighed
  // ---------------------------------------------------------------------------
  localparam int GROUPS = 15;

  localparam string GROUP_NAME [GROUPS] = '{
    "u_crc.saved_q", "u_crc.prev_q", "u_phy_fifo.read_index_copy", "u_flit_asm.s1_seq",
    "u_stage.read_ptr", "u_stage.owed_q", "u_replay.expected_q", "u_replay.good_next_q",
    "u_unpack.order_q", "u_unpack.slot_q", "u_wdata.named_q", "u_wdata.owed_q",
    "u_wdata.alloc_ptr", "u_wdata.address_q", "u_regs.counter_increment[6:5]"
  };

  logic [GROUPS-1:0][35:0] group;

  assign group[0]  = 36'(tb.dut.u_crc.saved_q);
  assign group[1]  = 36'(tb.dut.u_crc.prev_q);
  assign group[2]  = 36'(tb.dut.u_phy_fifo.read_index_copy);
  assign group[3]  = 36'(tb.dut.u_flit_asm.s1_seq);
  assign group[4]  = 36'(tb.dut.u_stage.read_ptr);
  assign group[5]  = 36'(tb.dut.u_stage.owed_q);
  assign group[6]  = 36'(tb.dut.u_replay.expected_q);
  assign group[7]  = 36'(tb.dut.u_replay.good_next_q);
  assign group[8]  = 36'(tb.dut.u_unpack.order_q);
  assign group[9]  = 36'(tb.dut.u_unpack.slot_q);
  assign group[10] = 36'(tb.dut.u_wdata.named_q);
  assign group[11] = 36'(tb.dut.u_wdata.owed_q);
  assign group[12] = 36'(tb.dut.u_wdata.alloc_ptr);
  assign group[13] = 36'(tb.dut.u_wdata.address_q);
  assign group[14] = 36'(tb.dut.u_regs.counter_increment[6:5]);

  localparam int WEIGHED = 4;

  localparam string WEIGHED_NAME [WEIGHED] = '{
    "u_crc.saved_q on s1_valid and acc_save", "u_wdata.named_q on command_taken",
    "u_wdata.owed_q on a freed slot, a credit or a debt", "u_regs.counter_increment[6:5] on their events"
  };

  logic [WEIGHED-1:0] weighed;

  assign weighed[0] = !tb.dut.rst_sync_n || (tb.dut.u_crc.s1_valid && tb.dut.u_crc.acc_save);
  assign weighed[1] = !tb.dut.rst_sync_n || tb.dut.u_wdata.command_taken;
  assign weighed[2] = !tb.dut.rst_sync_n || tb.dut.u_wdata.slot_freed || tb.dut.u_wdata.credit_return != '0
                   || tb.dut.u_wdata.owed_q != '0;
  assign weighed[3] = !tb.dut.rst_sync_n || tb.dut.u_regs.event_present[6:5] != '0
                   || tb.dut.u_regs.increment_present[6:5] != '0;

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------
  longint                  cycles = 0;
  longint                  open_cycles [GATES];
  longint                  change_cycles [GROUPS];
  longint                  weighed_cycles [WEIGHED];
  logic [GROUPS-1:0][35:0] group_before;

  initial begin
    for (int g = 0; g < GATES; g++) open_cycles[g] = 0;
    for (int g = 0; g < GROUPS; g++) change_cycles[g] = 0;
    for (int g = 0; g < WEIGHED; g++) weighed_cycles[g] = 0;
  end

  always @(negedge tb.dut.clk) begin
    cycles++;
    for (int g = 0; g < GATES; g++) begin
      if (enable[g] === 1'b1) open_cycles[g]++;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (cycles > 1 && group[g] !== group_before[g]) change_cycles[g]++;
    end
    for (int g = 0; g < WEIGHED; g++) begin
      if (weighed[g] === 1'b1) weighed_cycles[g]++;
    end
    group_before = group;
  end

  final begin
    $display("SHARE cycles %0d", cycles);
    for (int g = 0; g < GATES; g++)
      $display("SHARE open %-40s %6.2f %%", GATE_NAME[g], 100.0 * open_cycles[g] / cycles);
    for (int g = 0; g < GROUPS; g++)
      $display("SHARE changed %-37s %6.2f %%", GROUP_NAME[g], 100.0 * change_cycles[g] / cycles);
    for (int g = 0; g < WEIGHED; g++)
      $display("SHARE weighed %-50s %6.2f %%", WEIGHED_NAME[g], 100.0 * weighed_cycles[g] / cycles);
  end

endmodule
