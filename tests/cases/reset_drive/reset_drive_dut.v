// ---------------------------------------------------------------------------
// reset_drive_dut.v  two flops, one cleared through a gate
// ---------------------------------------------------------------------------

// Gate enables chosen at start-up by plusarg, all 0 by default
module reset_drive_select (
  output [3:0] enables
);
  function automatic int chosen();
    if (!$value$plusargs("enable=%d", chosen)) chosen = 4;
  endfunction
  int number = chosen();
  assign enables = 4'(1) << number;
endmodule

module reset_drive_dut (
  input        clk,
  input        rst_n,
  output [1:0] q
);
  wire [3:0] enables;
  reset_drive_select u_select (.enables(enables));

  // Zero-delay gate between the port and the second flop's clear
  wire gated_rst_n = rst_n | enables[2];

  reg direct_q;
  reg gated_q;

  always @(posedge clk, negedge rst_n)
    if (!rst_n) direct_q <= 1'b0;
    else        direct_q <= 1'b1;

  always @(posedge clk, negedge gated_rst_n)
    if (!gated_rst_n) gated_q <= 1'b0;
    else              gated_q <= 1'b1;

  assign q = {gated_q, direct_q};
endmodule
