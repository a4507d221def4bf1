// ---------------------------------------------------------------------------
// sram_tb.sv  unit testbench of the SRAM wrappers and models
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

module sram_tb;

  localparam int CYCLES = 20000;

  logic         clk        = 1'b0;
  logic         read       = 1'b0;
  logic         write      = 1'b0;
  logic [7:0]   address    = '0;
  logic [127:0] write_data = '0;
  logic [63:0]  narrow_read_data;
  logic [127:0] wide_read_data;

  dlrx_sram_256x64 u_narrow (
    .clk         (clk),
    .test_enable (1'b0),
    .read        (read),
    .write       (write),
    .address     (address),
    .write_data  (write_data[63:0]),
    .read_data   (narrow_read_data)
  );

  dlrx_sram_256x128 u_wide (
    .clk         (clk),
    .test_enable (1'b0),
    .read        (read),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (wide_read_data)
  );

  always begin
    #455;
    clk = ~clk;
  end

  typedef int unsigned unsigned_t;

  unsigned_t random_state = 32'h1357_9BDF;

  function automatic unsigned_t random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  logic [127:0] memory [256];
  bit           known [256];
  logic [127:0] expected;
  bit           expected_known = 1'b0;
  logic [127:0] pending;
  bit           pending_read = 1'b0;
  int           errors = 0;
  int           reads_checked = 0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (unsigned_t'(seed) * 32'h9E37_79B9);
    end
  end

  // A read sampled at one edge is in read_data from the next edge on, and
  // stays until the next read is captured
  always @(posedge clk) begin
    if (pending_read) begin
      expected       = pending;
      expected_known = 1'b1;
    end
    pending_read = 1'b0;
    if (read) begin
      pending      = memory[address];
      pending_read = known[address];
    end
    if (write) begin
      memory[address] = write_data;
      known[address]  = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (expected_known) begin
      reads_checked++;
      if (narrow_read_data !== expected[63:0] || wide_read_data !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR at %0t ps: read data %h %h, expected %h", $time, narrow_read_data, wide_read_data, expected);
        end
      end
    end
  end

  initial begin
    // Each address is written twice, the second time with the complement, so
    // that a model that merges writes is caught
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 256; a++) begin
        @(negedge clk);
        write      = 1'b1;
        read       = 1'b0;
        address    = 8'(a);
        write_data = pass == 0 ? {random_next(), random_next(), random_next(), random_next()} : ~memory[a];
      end
    end

    // Random reads, writes and idle cycles
    for (int n = 0; n < CYCLES; n++) begin
      unsigned_t choice;
      @(negedge clk);
      choice     = random_next() % 8;
      read       = choice < 3;
      write      = choice >= 3 && choice < 5;
      address    = 8'(random_next() % 16);
      write_data = {random_next(), random_next(), random_next(), random_next()};
    end
    @(negedge clk);
    read  = 1'b0;
    write = 1'b0;
    repeat (4) @(negedge clk);

    $display("sram_tb: %0d read cycles checked", reads_checked);
    if (errors != 0 || reads_checked == 0) begin
      $fatal(1, "sram_tb: FAIL with %0d errors", errors);
    end
    $display("sram_tb: PASS");
    $finish;
  end

endmodule
