// ---------------------------------------------------------------------------
// dlrx_sync.sv  multi-flop synchronizer
// ---------------------------------------------------------------------------

module dlrx_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sync_stage <= '0;
    end else begin
      sync_stage[0] <= d;
      for (int i = 1; i < STAGES; i++) begin
        sync_stage[i] <= sync_stage[i-1];
      end
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
