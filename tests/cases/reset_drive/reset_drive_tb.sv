// ---------------------------------------------------------------------------
// reset_drive_tb.sv  reset pulse between clock edges, two drives
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_drive_tb;

  logic clk           = 1'b0;
  logic rst_n         = 1'b1;
  logic rst_n_request = 1'b1;
  wire  [1:0] q;

  reset_drive_dut dut (.clk(clk), .rst_n(rst_n), .q(q));

  always #0.5 clk = ~clk;

  // New drive: a module process writes the port
  initial forever begin
    @(rst_n_request);
    rst_n = rst_n_request;
  end

  class steps;
    // Old drive: the class task writes the port itself
    task pulse_from_class(real width);
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
    endtask

    task pulse_by_request(real width);
      rst_n_request = 1'b0;
      #(width);
      rst_n_request = 1'b1;
    endtask
  endclass

  steps  sequence_steps = new();
  string drive;
  int    errors = 0;

  initial begin
    if (!$value$plusargs("drive=%s", drive)) drive = "process";
    repeat (3) @(posedge clk);
    #0.1;
    if (q !== 2'b11) begin
      $display("ERROR %0.3f ns: flops not set before the pulse (q %b)", $realtime, q);
      errors++;
    end

    // 0.2 ns pulse that falls and rises between two edges
    if (drive == "class") sequence_steps.pulse_from_class(0.2);
    else                  sequence_steps.pulse_by_request(0.2);
    #0.05;
    if (q !== 2'b00) begin
      $display("ERROR %0.3f ns: %s drive, pulse between edges left q at %b, expected 00",
               $realtime, drive, q);
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule
