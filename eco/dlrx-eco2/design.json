{
  "top": "dlrx",
  "files": [
    "rtl/dlrx_pkg.sv",
    "rtl/dlrx_sync.sv",
    "rtl/dlrx_reset_sync.sv",
    "rtl/dlrx_clock_gate.sv",
    "rtl/dlrx_sram_256x64.sv",
    "rtl/dlrx_sram_256x128.sv",
    "rtl/dlrx_phy_fifo.sv",
    "rtl/dlrx_flit_asm.sv",
    "rtl/dlrx_crc.sv",
    "rtl/dlrx_replay.sv",
    "rtl/dlrx_stage_buf.sv",
    "rtl/dlrx_wdata_buf.sv",
    "rtl/dlrx_unpack.sv",
    "rtl/dlrx_cmd_queue.sv",
    "rtl/dlrx_passthru.sv",
    "build/dlrx-eco2/src/rtl/dlrx_regs.sv",
    "rtl/dlrx_ring_node.sv",
    "rtl/dlrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "phy_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "phy_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dlrx_tb",
    "files": ["build/dlrx-eco2/src/model/dlrx_ref_pkg.sv", "build/dlrx-eco2/src/tb/dlrx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=peak", "+test=latency", "+test=errors", "+test=proto", "+test=full", "+test=wrap", "+test=reset_core", "+test=reset_phy", "+test=reset_ring", "+test=order", "+test=xcheck"]
  },
  "spec": "doc/interface.rst",
  "model": "build/dlrx-eco2/src/model/dlrx_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dlrx_func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
