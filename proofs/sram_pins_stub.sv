// ---------------------------------------------------------------------------
// sram_pins_stub.sv  256x128 macro without contents, for pin proofs
// ---------------------------------------------------------------------------

// A proof that uses this stub compares the macro pins of its two copies
// instead. Equal pins from equal contents give equal read data.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = '0;

endmodule
