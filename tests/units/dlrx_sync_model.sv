// ---------------------------------------------------------------------------
// dlrx_sync_model.sv  synchronizer model with random metastability resolution
// ---------------------------------------------------------------------------
`timescale 1ps/1ps

// Stands in for dlrx_sync in benches. A bit that changed within WINDOW ps
// before the sampling edge is taken as its old or its new value at random,
// as a real first stage would resolve, so that a multi-bit change can be
// captured half done.
module dlrx_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam longint WINDOW = 60;

  logic [STAGES-1:0][WIDTH-1:0] sync_stage;
  logic [WIDTH-1:0]             last_value;
  logic [WIDTH-1:0]             old_value;
  longint                       change_time [WIDTH];

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      change_time[i] = -WINDOW;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last_value[i]) begin
        old_value[i]   = last_value[i];
        last_value[i]  = d[i];
        change_time[i] = $time;
      end
    end
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] sample;
    for (int i = 0; i < WIDTH; i++) begin
      if ($time - change_time[i] < WINDOW && $urandom_range(1) == 0) begin
        sample[i] = old_value[i];
      end else begin
        sample[i] = d[i];
      end
    end
    if (!rst_sync_n) begin
      sync_stage <= '0;
    end else begin
      sync_stage[0] <= sample;
      for (int i = 1; i < STAGES; i++) begin
        sync_stage[i] <= sync_stage[i-1];
      end
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
