// ---------------------------------------------------------------------------
// dlrx_reset_sync.sv  reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

module dlrx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] reset_stage;

  // Asserts at once, releases at the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage <= 2'b00;
    end else begin
      reset_stage <= {reset_stage[0], 1'b1};
    end
  end

  assign rst_sync_n = scan_mode ? rst_in_n : reset_stage[1];

endmodule
