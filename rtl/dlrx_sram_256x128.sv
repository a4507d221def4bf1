// ---------------------------------------------------------------------------
// dlrx_sram_256x128.sv  256x128 SRAM with registered read data
// ---------------------------------------------------------------------------

module dlrx_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         chip_enable;
  logic         capture;
  logic         capture_clk;
  logic [127:0] macro_read_data;

  assign chip_enable = read | write;

  fakeram_256x128 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // Capture in the cycle after a read
  always_ff @(posedge clk) begin
    capture <= read;
  end

  dlrx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
