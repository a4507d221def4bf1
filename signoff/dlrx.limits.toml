# Gianfar-DLRX limits from the specification
kind = "block"
kit = "asap7"
cells = 96000                     # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.5                 # per rail
clock_slew_ps = 45                # clock transition

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 for power

[timing]
max_slew_ns = 0.080               # data transition

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = "phy_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets, functional mode
[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "frm_*"
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }

# Six SRAM macros: four 256x128 and two 256x64
[[goal]]
figure = "macro_area_um2"
min = 7022.0

# One flit every two core cycles, from the bench's peak run
[[goal]]
figure = "bench_max_peak_flit_interval_cycles"
max = 2.0

# Release latency without contention
[[goal]]
figure = "bench_max_release_latency_cycles"
max = 12

# Outline at RTL freeze: a 2:1 core of 219.24 x 109.62 um at 53% starting
# utilization, in a die of 221.40 x 111.78 um
[[goal]]
figure = "die_area_um2"
min = 24740.0
max = 24760.0
