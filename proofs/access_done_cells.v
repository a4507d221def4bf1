// ---------------------------------------------------------------------------
// access_done_cells.v  clock-gate cell and first-step flag for proofs
// ---------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// Read with read_verilog -formal, since the SystemVerilog reader has no $initstate
module access_done_first (
  output wire first
);

  assign first = $initstate;

endmodule
