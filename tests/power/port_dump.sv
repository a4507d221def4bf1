// ---------------------------------------------------------------------------
// port_dump.sv  dump of the block's ports for power estimates
// ---------------------------------------------------------------------------

// A second top beside the testbench, so that the locked bench stays as it is
module port_dump;

  string file;

  initial begin
    if (!$value$plusargs("port_vcd=%s", file)) begin
      file = "ports.vcd";
    end
    $dumpfile(file);
    $dumpvars(1, dlrx_tb.dut);
  end

endmodule
