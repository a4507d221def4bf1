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
# M1 and M2 rails, M5 straps, and an M8 and M9 mesh. M6 and M7 carry only
# the via stacks between M5 and M8, which leaves them to the clock trunks.
# Neither M8 nor M9 carries signals, so their straps alternate VDD and VSS
# at the deck's widest width and least spacing for long wires.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $::env(M9_WIDTH) -spacing $::env(M9_SPACING) -pitch $::env(M9_PITCH) -offset $::env(M9_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(M8_WIDTH) -spacing $::env(M8_SPACING) -pitch $::env(M8_PITCH) -offset $::env(M8_OFFSET) -starts_with POWER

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
