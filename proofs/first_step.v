// ---------------------------------------------------------------------------
// first_step.v  flag of the first formal step
// ---------------------------------------------------------------------------

// Read with read_verilog -formal, since the SystemVerilog reader has no $initstate
module first_step (
  output wire first
);

  assign first = $initstate;

endmodule
