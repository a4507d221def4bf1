// ---------------------------------------------------------------------------
// scan_shift_tb.sv  shift and capture testbench of the scan netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int  CHAINS    = 16;
  localparam int  STREAM    = 128;

  logic         clk        = 1'b0;
  logic         phy_clk    = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rst_n      = 1'b1;
  logic         phy_rst_n  = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en    = 1'b1;
  logic         scan_mode  = 1'b1;
  logic [15:0]  scan_in    = '0;
  wire  [15:0]  scan_out;

  // Functional inputs stay at 0
  logic         phy_rx_valid  = 1'b0;
  logic [255:0] phy_rx_data   = '0;
  logic         sch_rd_ready  = 1'b0;
  logic         sch_wr_ready  = 1'b0;
  logic         sch_wd_ready  = 1'b0;
  logic [255:0] pt_in_data    = '0;
  logic [15:0]  pt_in_side    = '0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data  = '0;

  wire          frm_ack_valid, frm_cmd_credit, frm_link_restart, frm_proto_err, frm_replay_req, frm_wr_credit;
  wire  [2:0]   frm_ack_count;
  wire  [11:0]  frm_replay_seq;
  wire  [255:0] pt_out_data;
  wire  [15:0]  pt_out_side;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;
  wire          sch_rd_valid, sch_wr_valid, sch_wd_valid, sch_wd_last;
  wire  [63:0]  sch_rd_cmd, sch_wr_cmd;
  wire  [15:0]  sch_rd_order, sch_wr_order;
  wire  [255:0] sch_wd_data;
  wire  [7:0]   sch_wr_slot;

  dlrx dut (.*);

  // Chain lengths and polarities, clock gates and flop outputs, as traced
  // from the netlist under test
  `include "scan_netlist.svh"

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Each domain runs at 100 MHz. The three clocks are in phase, which costs
  // nothing, since no chain crosses a domain.
  always #(PERIOD_NS / 2.0) begin
    clk      = ~clk;
    phy_clk  = ~phy_clk;
    ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Bit t of a chain's stream enters at rising edge t. A walking 1, placed
  // differently for each chain, pins down the length and the order of the
  // chains; an alternating run follows it.
  function automatic logic stream_bit(int chain, int t);
    if (t < 1 || t > STREAM) return 1'b0;
    if (t <= 64) return t == 8 + 3 * chain;
    return (t + chain) % 2;
  endfunction

  int longest = 0;
  int failed_chains = 0;
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      errors[chain] = 0;
      first_error[chain] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // After rising edge k the output of a chain of length n shows stream bit
  // k - n + 1, inverted when the chain inverts.
  task automatic shift_and_compare();
    int offset;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream_bit(chain, 1);
    for (int k = 1; k <= longest + STREAM; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        offset = k - CHAIN_LENGTH[chain] + 1;
        if (offset >= 1 && offset <= STREAM) begin
          expected = stream_bit(chain, offset) ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) first_error[chain] = k;
            errors[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, k + 1);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Capture with the functional enables held low (review finding ER-4)
  // ---------------------------------------------------------------------------
  // With scan_en at 0 a clock gate passes no edge while its enable is low,
  // so its flops keep what was shifted in. Flops on free clocks must take
  // new values, which shows that the capture edge was there.
  int gated_changed = 0;
  int free_changed  = 0;

  task automatic capture_with_enables_low();
    logic [FLOPS-1:0] loaded;
    @(negedge clk);
    hold_enables_low();
    scan_en = 1'b0;
    #(PERIOD_NS / 4.0);
    loaded = flop_state;
    @(negedge clk);
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_state[flop] !== loaded[flop]) begin
        if (GATED[flop]) gated_changed++;
        else free_changed++;
      end
    end
    scan_en = 1'b1;
    release_enables();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    shift_and_compare();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed_chains++;
        $error("chain %0d (%0d flops): %0d wrong bits, the first after edge %0d", chain, CHAIN_LENGTH[chain],
               errors[chain], first_error[chain]);
      end
    end
    $display("shift: %0d chains, %0d failed, %0d edges", CHAINS, failed_chains, longest + STREAM);
    $display("FIGURE scan_failed_chains %0d", failed_chains);

    capture_with_enables_low();
    $display("capture: %0d gates held low, %0d of their flops changed, %0d free flops changed", GATES,
             gated_changed, free_changed);
    if (gated_changed != 0) $error("flops behind gates held low took new values in capture");
    if (free_changed == 0) $error("no flop changed in capture, so the capture edge is not seen");
    $display("FIGURE capture_gated_flops_changed %0d", gated_changed);

    if (failed_chains == 0 && gated_changed == 0 && free_changed != 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
