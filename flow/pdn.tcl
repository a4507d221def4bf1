# ---------------------------------------------------------------------------
# pdn.tcl  power grid of dlrx
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M1 and M2 rails, sparse M5 straps that also cross the SRAMs, and an M8 and
# M9 mesh. M6 and M7 carry only the via stacks between M5 and M8, which
# leaves them to the clock trunks. The drop is set by the rails between the
# M5 straps, but straps at 5.4 um take so many M3 and M4 tracks at the
# stacks that the mouths of the SRAM channels no longer route.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 8.400 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 8.400 -pitch 20.0 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches keep the stacked V6 and the V8 arrays at the deck's spacing,
# which the tool's default arrays break. The M5 to M8 stacks keep three rows
# of cuts: their M6 pads may be at most 0.64 um tall, and each row more
# takes M6 tracks from the trunks and the signals.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAMs have their supply stripes on M4; the M5 straps over them join
# them to the core grid.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
