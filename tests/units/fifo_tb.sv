// ---------------------------------------------------------------------------
// fifo_tb.sv  unit testbench of the PHY FIFO
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module fifo_tb;

  localparam int     WIDTH           = 256;
  localparam int     CLK_HIGH        = 455;
  localparam int     CLK_LOW         = 454;
  localparam int     CLK_PERIOD      = CLK_HIGH + CLK_LOW;
  localparam int     LINE_PERIOD     = 1250;
  localparam int     MAX_WORDS       = 65536;
  localparam int     MAX_RESETS      = 1024;

  // Margins around a reset inside which a word may be lost (ps)
  localparam longint CLK_PERIOD_PS   = longint'(CLK_PERIOD);
  localparam longint LOSS_BEFORE     = 4500;
  localparam longint LOSS_AFTER_CORE = 2000;
  localparam longint LOSS_AFTER_PHY  = 5000;
  localparam longint FLUSH_AFTER     = 8000;
  localparam longint LATENCY_LIMIT   = 4 * CLK_PERIOD_PS;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the unit
  // ---------------------------------------------------------------------------
  logic             clk            = 1'b0;
  logic             phy_clk        = 1'b0;
  logic             rst_n          = 1'b0;
  logic             phy_rst_n      = 1'b0;
  logic             rst_sync_n;
  logic             phy_rst_sync_n;
  logic             phy_rx_valid   = 1'b0;
  logic [WIDTH-1:0] phy_rx_data    = '0;
  logic             word_valid;
  logic [WIDTH-1:0] word_data;
  logic             flush;

  int               phy_half       = LINE_PERIOD / 2;
  int               clk_phase;
  int               phy_phase;

  dlrx_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  dlrx_reset_sync u_phy_reset_sync (
    .clk        (phy_clk),
    .rst_in_n   (phy_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (phy_rst_sync_n)
  );

  dlrx_phy_fifo u_fifo (
    .phy_clk        (phy_clk),
    .phy_rst_sync_n (phy_rst_sync_n),
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .rst_n          (rst_n),
    .phy_rst_n      (phy_rst_n),
    .scan_en        (1'b0),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_data    (phy_rx_data),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .flush          (flush)
  );

  // ---------------------------------------------------------------------------
  // Random numbers (xorshift, the same in every simulator)
  // ---------------------------------------------------------------------------
  typedef int unsigned unsigned_t;

  unsigned_t random_state = 32'h1234_5678;

  function automatic unsigned_t random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % unsigned_t'(high - low + 1));
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (unsigned_t'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    clk_phase = random_range(1, CLK_PERIOD);
    phy_phase = random_range(1, LINE_PERIOD);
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
    #(phy_phase);
    forever begin
      phy_clk = 1'b1;
      #(phy_half);
      phy_clk = 1'b0;
      #(phy_half);
    end
  end

  // ---------------------------------------------------------------------------
  // Words and records
  // ---------------------------------------------------------------------------
  function automatic logic [WIDTH-1:0] word_of(unsigned_t number);
    logic [WIDTH-1:0] word;
    word[31:0] = number;
    for (int k = 1; k < WIDTH / 32; k++) begin
      word[32*k +: 32] = (number * 32'h0100_0193) ^ (32'(k) * 32'h9E37_79B9);
    end
    return word;
  endfunction

  longint      sample_time [MAX_WORDS];
  bit          sampled_in_phy_reset [MAX_WORDS];
  bit          delivered [MAX_WORDS];
  int          next_sequence = 0;
  int          last_delivered = -1;
  bit          traffic_on = 1'b0;
  int          load_percent = 100;
  bit          check_latency = 1'b1;

  longint      core_fall [MAX_RESETS];
  longint      core_rise [MAX_RESETS];
  int          core_resets = 0;
  longint      phy_fall [MAX_RESETS];
  longint      phy_rise [MAX_RESETS];
  bit          phy_flushed [MAX_RESETS];
  int          phy_resets = 0;

  int          errors = 0;
  int          words_delivered = 0;
  int          flush_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // PHY driver, sampled by the unit at the next phy_clk edge. A reset that
  // falls on the sampling edge itself may or may not catch the word.
  always @(posedge phy_clk) begin
    if (phy_rx_valid) begin
      sample_time[phy_rx_data[15:0]]          = $time;
      sampled_in_phy_reset[phy_rx_data[15:0]] = !phy_rst_n && phy_fall[phy_resets-1] != $time;
    end
    #100;
    if (traffic_on && next_sequence < MAX_WORDS && random_range(0, 99) < load_percent) begin
      phy_rx_valid  <= 1'b1;
      phy_rx_data   <= word_of(next_sequence);
      next_sequence <= next_sequence + 1;
    end else begin
      phy_rx_valid  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks on the core side
  // ---------------------------------------------------------------------------
  function automatic bit in_core_reset(longint time_ps);
    for (int i = 0; i < core_resets; i++) begin
      if (time_ps > core_fall[i] && time_ps < core_rise[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit near_reset(longint time_ps);
    for (int i = 0; i < core_resets; i++) begin
      if (core_fall[i] < time_ps + LOSS_BEFORE && time_ps < core_rise[i] + LOSS_AFTER_CORE) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < phy_resets; i++) begin
      if (phy_fall[i] < time_ps + LOSS_BEFORE && time_ps < phy_rise[i] + LOSS_AFTER_PHY) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic rst_sync_n_previous = 1'b0;

  always @(posedge clk) begin
    if (traffic_on && ($isunknown(word_valid) || $isunknown(flush))) begin
      fail("word_valid or flush unknown");
    end
    if (word_valid && !rst_sync_n_previous) begin
      fail("word_valid in the cycle after a core reset edge");
    end
    if (word_valid && rst_sync_n) begin
      unsigned_t number;
      number = word_data[31:0];
      words_delivered++;
      if (number >= MAX_WORDS || int'(number) >= next_sequence) begin
        fail($sformatf("word %0d was never sent", number));
      end else begin
        if (int'(number) <= last_delivered) begin
          fail($sformatf("word %0d delivered after word %0d", number, last_delivered));
        end
        if (word_data !== word_of(number)) begin
          fail($sformatf("word %0d corrupted", number));
        end
        if (sampled_in_phy_reset[number]) begin
          fail($sformatf("word %0d was sampled during a PHY reset", number));
        end
        if (in_core_reset(sample_time[number])) begin
          fail($sformatf("word %0d was sampled during a core reset", number));
        end
        if (check_latency && !near_reset(sample_time[number])
            && $time - CLK_PERIOD_PS - sample_time[number] > LATENCY_LIMIT) begin
          fail($sformatf("word %0d took %0d ps", number, $time - CLK_PERIOD_PS - sample_time[number]));
        end
        delivered[number] = 1'b1;
        last_delivered    = int'(number);
      end
    end
    rst_sync_n_previous = rst_sync_n;
  end

  // Flush follows PHY resets only
  always @(posedge clk) begin
    if (flush) begin
      bit explained;
      explained = 1'b0;
      flush_cycles++;
      for (int i = 0; i < phy_resets; i++) begin
        if ($time >= phy_fall[i] && $time <= phy_rise[i] + FLUSH_AFTER) begin
          explained      = 1'b1;
          phy_flushed[i] = 1'b1;
        end
      end
      if (!explained) begin
        fail("flush without a PHY reset");
      end
    end
  end

  task automatic check_no_loss(longint until_ps);
    for (int s = 0; s < next_sequence; s++) begin
      if (!delivered[s] && !sampled_in_phy_reset[s] && sample_time[s] != 0
          && sample_time[s] < until_ps && !near_reset(sample_time[s])) begin
        fail($sformatf("word %0d sampled at %0d ps was lost", s, sample_time[s]));
      end
    end
    for (int i = 0; i < phy_resets; i++) begin
      if (!phy_flushed[i]) begin
        fail($sformatf("PHY reset %0d gave no flush", i));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset pulses
  // ---------------------------------------------------------------------------
  // A reset counts from its assertion, with no end until it is released
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;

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

  task automatic phy_reset_pulse(int width);
    int index;
    index           = phy_resets;
    phy_resets++;
    phy_rst_n       = 1'b0;
    phy_fall[index] = $time;
    phy_rise[index] = NEVER;
    #(width);
    phy_rst_n       = 1'b1;
    phy_rise[index] = $time;
  endtask

  task automatic both_reset_pulses(int core_width, int phy_width, int offset);
    fork
      core_reset_pulse(core_width);
      begin
        #(offset);
        phy_reset_pulse(phy_width);
      end
    join
  endtask

  function automatic int random_width();
    if (random_range(0, 2) == 0) begin
      return random_range(300, 2500);
    end
    return random_range(300, 20000);
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int core_alone = 0;
  int phy_alone  = 0;
  int both       = 0;

  initial begin
    int resets;
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 150;
    end

    // Power-up with both resets, released in either order
    fork
      phy_reset_pulse(20000 + random_range(0, 3000));
      core_reset_pulse(20000 + random_range(0, 3000));
    join
    #20000;

    // Line rate without resets
    traffic_on = 1'b1;
    #2000000;
    check_no_loss($time - 20000);

    // Resets alone and together in mid-traffic, at random phases and widths
    for (int n = 0; n < resets; n++) begin
      int kind;
      load_percent = random_range(0, 3) == 0 ? random_range(30, 90) : 100;
      #(random_range(40000, 200000));
      kind = random_range(0, 19);
      if (kind < 10) begin
        core_reset_pulse(random_width());
        core_alone++;
      end else if (kind < 17) begin
        phy_reset_pulse(random_width());
        phy_alone++;
      end else begin
        both_reset_pulses(random_width(), random_width(), random_range(0, 6000));
        both++;
      end
    end
    #50000;
    check_no_loss($time - 20000);

    // Peak rate with phy_clk at the core period, where the FIFO must not overflow
    load_percent  = 100;
    check_latency = 1'b0;
    @(negedge phy_clk);
    phy_half      = (CLK_PERIOD + 1) / 2;
    #2000000;
    traffic_on    = 1'b0;
    #50000;
    check_no_loss($time);

    $display("fifo_tb: %0d words sent, %0d delivered, %0d core resets, %0d PHY resets, %0d both, %0d flush cycles",
             next_sequence, words_delivered, core_alone, phy_alone, both, flush_cycles);
    if (errors != 0) begin
      $fatal(1, "fifo_tb: FAIL with %0d errors", errors);
    end
    $display("fifo_tb: PASS");
    $finish;
  end

endmodule
