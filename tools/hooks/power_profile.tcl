# ---------------------------------------------------------------------------
# power_profile.tcl  laypnr activities from the workload's port dump
# ---------------------------------------------------------------------------
# The netlist is simulated with the ports of the dump, and report_power then
# takes the activities of every pin from it.
report_power_profile -input_vcd $::env(PORT_VCD) -scope $::env(PORT_VCD_SCOPE)
