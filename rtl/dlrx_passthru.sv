// ---------------------------------------------------------------------------
// dlrx_passthru.sv  two-stage pass-through bus
// ---------------------------------------------------------------------------

module dlrx_passthru #(
  parameter int WIDTH = 272
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_bus,
  output logic [WIDTH-1:0] out_bus
);

  logic [WIDTH-1:0] stage_south;
  logic [WIDTH-1:0] stage_north;

  always_ff @(posedge clk) begin
    stage_south <= in_bus;
    stage_north <= stage_south;
  end

  assign out_bus = stage_north;

endmodule
