# ---------------------------------------------------------------------------
# dlrx_func.sdc  functional-mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk      -period   909 [get_ports clk]
create_clock -name phy_clk  -period  1250 [get_ports phy_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup  27.3 [get_clocks clk]
set_clock_uncertainty -setup  37.5 [get_clocks phy_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold   10.0 [get_clocks {clk phy_clk ring_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift and the reset-synchronizer bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# scan_mode only selects the raw reset ports in place of the synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Drivers, loads and transitions
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_max_transition 80 [current_design]
set_max_transition 80 -data_path  [all_clocks]
set_max_transition 45 -clock_path [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
# OCV of 5% multiplied by the ten-year aging factors (1.06 late, 0.96 early
# on clock cells).
set_timing_derate -late  1.113 -cell_delay
set_timing_derate -early 0.912 -cell_delay -clock
set_timing_derate -early 0.950 -cell_delay -data
set_timing_derate -late  1.050 -net_delay
set_timing_derate -early 0.950 -net_delay

# The SRAMs have a typical view only, which takes 10% each way on top of aging.
set_timing_derate -late  1.166 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -early 0.900 -cell_delay [get_lib_cells */fakeram_*]

# ---------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set phy_clock  [at_mean_arrival phy_clk]
set ring_clock [at_mean_arrival ring_clk]

# PHY interface (phy_clk)
set_input_delay  {*}$phy_clock -max 560 [get_ports {phy_rx_valid phy_rx_data[*]}]
set_input_delay  {*}$phy_clock -min   0 [get_ports {phy_rx_valid phy_rx_data[*]}]

# Scheduler interface (clk)
set_input_delay  {*}$core_clock -max 455 [get_ports {sch_rd_ready sch_wr_ready sch_wd_ready}]
set_input_delay  {*}$core_clock -min   0 [get_ports {sch_rd_ready sch_wr_ready sch_wd_ready}]
set scheduler_out [get_ports {sch_rd_valid sch_rd_cmd[*] sch_rd_order[*] sch_wr_valid sch_wr_cmd[*] sch_wr_slot[*] sch_wr_order[*] sch_wd_valid sch_wd_data[*] sch_wd_last}]
set_output_delay {*}$core_clock -max 455 $scheduler_out
set_output_delay {*}$core_clock -min   0 $scheduler_out

# Framer interface (clk)
set_output_delay {*}$core_clock -max 365 [get_ports frm_*]
set_output_delay {*}$core_clock -min   0 [get_ports frm_*]

# Pass-through bus (clk)
set_input_delay  {*}$core_clock -max 320 [get_ports {pt_in_data[*] pt_in_side[*]}]
set_input_delay  {*}$core_clock -min   0 [get_ports {pt_in_data[*] pt_in_side[*]}]
set_output_delay {*}$core_clock -max 320 [get_ports {pt_out_data[*] pt_out_side[*]}]
set_output_delay {*}$core_clock -min   0 [get_ports {pt_out_data[*] pt_out_side[*]}]

# Register ring (ring_clk)
set_input_delay  {*}$ring_clock -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_clock -min    0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min    0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan, 30% of the period of each chain's clock (chains 0-11 clk, 12-14
# phy_clk, 15 ring_clk)
set core_chain_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set phy_chain_in   [get_ports {scan_in[12] scan_in[13] scan_in[14]}]
set phy_chain_out  [get_ports {scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_clock -max  272.7 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_clock -min    0   [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_clock -max  272.7 $core_chain_in
set_input_delay  {*}$core_clock -min    0   $core_chain_in
set_output_delay {*}$core_clock -max  272.7 $core_chain_out
set_output_delay {*}$core_clock -min    0   $core_chain_out
set_input_delay  {*}$phy_clock  -max  375   $phy_chain_in
set_input_delay  {*}$phy_clock  -min    0   $phy_chain_in
set_output_delay {*}$phy_clock  -max  375   $phy_chain_out
set_output_delay {*}$phy_clock  -min    0   $phy_chain_out
set_input_delay  {*}$ring_clock -max 3000   [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_clock -min    0   [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 3000   [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min    0   [get_ports {scan_out[15]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# The reset ports are asynchronous. Each reaches the clears of its reset
# synchronizers (phy_rst_n also those of the PHY FIFO on both sides), and
# through their clear arcs the domain's reset logic and the strobes that the
# reset gates at the ports. Assertion is bounded to one period of the
# domain's clock; release is timed by the synchronizers.
set_max_delay -ignore_clock_latency   909 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency  1250 -from [get_ports phy_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
# Hold has no meaning for an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_n phy_rst_n ring_rst_n}]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# PHY FIFO: words are written on phy_clk and read on clk only after the Gray
# write pointer has passed a two-stage synchronizer. One core period keeps the
# pointer bits within a read edge of each other and the word ahead of them.
set_max_delay -ignore_clock_latency 909 -from [get_clocks phy_clk] -to [get_clocks clk]
# The synchronizer takes any arrival, so hold is not checked across.
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks clk]

# PHY FIFO: the Gray read pointer returns to phy_clk through a two-stage
# synchronizer, bounded like the write pointer.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks phy_clk]
# The synchronizer takes any arrival, so hold is not checked across.
set_false_path -hold -from [get_clocks clk] -to [get_clocks phy_clk]

# Ring access: the request and its packet cross to clk by request and
# acknowledge, with the packet held until the acknowledge returns. One core
# period keeps the packet ahead of the synchronized request.
set_max_delay -ignore_clock_latency 909 -from [get_clocks ring_clk] -to [get_clocks clk]
# The handshake holds the packet, so hold is not checked across.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring access: the acknowledge and the read data return to ring_clk, the data
# held until the next request.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks ring_clk]
# The handshake holds the data, so hold is not checked across.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
