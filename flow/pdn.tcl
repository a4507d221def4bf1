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
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 8.400 -pitch 20.0 -offset 5.0

# The feed points of the chip's mesh sit on the M9 straps at y 13.19 um and
# every 40 um above, VDD and VSS at the same heights. An M8 pair is laid
# across them, 1 um apart (the spacing of long M8 wires), so that each strap
# overlaps the feed points of its net by 0.3 um and the feed current leaves
# M9 at once. With M8 straps up to 7 um from the feed points, that M9 run
# set most of the drop. A second set of pairs halfway between keeps the M5
# runs to M8 within 5 um, since the SRAM current reaches M8 through the
# 0.12 um M5 straps alone.
foreach offset [list $::env(FEED_STRAP_OFFSET) [expr {$::env(FEED_STRAP_OFFSET) - 10.0}]] {
  add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 20.0 -offset $offset -starts_with POWER
}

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
