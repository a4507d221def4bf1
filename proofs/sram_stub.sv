// ---------------------------------------------------------------------------
// sram_stub.sv  staging macro without contents for proofs
// ---------------------------------------------------------------------------

// The overrun proof does not read the staging data, so the macro's read
// data is left free
module dlrx_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  (* anyseq *) output logic [63:0] read_data
);

endmodule
