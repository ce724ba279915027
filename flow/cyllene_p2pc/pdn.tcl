# cyllene_p2pc power grid: rails and M5/M6 straps in the top's own rows, M7 straps over
# everything joined to the slices' M6 pins, and an M8/M9 mesh with the supply pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Vias above M6 get a wider cut pitch than pdngen's default arrays, which break the
# kit's via spacing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M9 pairs stand under the columns of the bump array and halfway between them, so that each
# bump lands on a strap of its own net.
source [file join [file dirname [info script]] bumps.tcl]
set die [$block getDieArea]
set bump_columns [bump_count [expr {[$die dx] / 1000.0}] $bump_pitch $bump_edge]
set bump_first_x [expr {([$die xMin] + [$die xMax]) / 2000.0 - ($bump_columns - 1) * $bump_pitch / 2.0}]
set m9_offset [expr {fmod($bump_first_x - 2.4 - $core_x, $bump_pitch / 2.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {$bump_pitch / 2.0}] -offset $m9_offset
# M8 pairs at a quarter of the bump pitch. In every bump row the VDD strap passes under the
# pads' upper feed points and the VSS strap under their middle ones, so that each pad reaches
# M8 through a via under a feed point of its own instead of along M9 first. pdngen centres
# the pair's first strap on the offset.
set bump_rows [bump_count [expr {[$die dy] / 1000.0}] $bump_pitch $bump_edge]
set bump_first_y [expr {([$die yMin] + [$die yMax]) / 2000.0 - ($bump_rows - 1) * $bump_pitch / 2.0}]
set m8_pitch [expr {$bump_pitch / 4.0}]
set m8_feed [expr {$bump_feed_share * $bump_pad}]
set m8_offset [expr {fmod($bump_first_y + $m8_feed - $core_y + 10 * $m8_pitch, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing [expr {$m8_pitch - $m8_feed - 2.0}] \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The SRAMs' supply stripes are on M4, under the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# The slices' supply pins are their M6 straps, under the core's M7 straps.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells p2pc_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen
