source flow/xec_cluster/setup.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# strap pitches
# The top's cells stand in narrow channels: the tile gaps, the spine, the strips along the outer edges
# and the west end. The M5 pitch divides the tile column pitch, so that a strap pair stands in the
# middle of every tile gap, and the M6 pitch divides the distance between the middles of the two outer
# strips into an even number, so that pairs stand in the middle of both strips and of the spine.
set west_box [[$block findInst u_tile_n0] getBBox]
set next_box [[$block findInst u_tile_n1] getBBox]
set column_pitch [expr {double([$next_box xMin] - [$west_box xMin]) / $dbu}]
set gap_middle [expr {([$west_box xMax] + [$next_box xMin]) / 2.0 / $dbu}]
set m5_pitch [expr {$column_pitch / round($column_pitch / $strap_pitch)}]
set m5_pair [expr {2 * 0.12 + 0.072}]
set m5_offset [expr {fmod($gap_middle - $m5_pair / 2, $m5_pitch)}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set strip_span [expr {$die_height - $outer_strip}]
set m6_pitch [expr {$strip_span / (2 * round($strip_span / $strap_pitch / 2))}]
set m6_pair [expr {2 * 0.288 + 0.096}]
set m6_offset [expr {$outer_strip / 2 - $m6_pair / 2}]
utl::info FLW 60 [format "M5 straps every %.3f um from %.3f, M6 straps every %.3f um from %.3f" \
  $m5_pitch $m5_offset $m6_pitch $m6_offset]

# core grid
# M1 and M2 rails follow the rows and reach M5 and M6 straps. M7 straps run over the whole cluster and
# cross the tiles' M6 supply pins. The M8 and M9 mesh above them carries power only and takes the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$upper_pitch / 2 - 0.544}] \
  -pitch $upper_pitch -offset [expr {$upper_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart against a 45 nm rule, and V8 arrays break the wire
# check, so both connections take the wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tiles' supply pins are their M6 straps, joined to the M7 straps that cross them.
define_pdn_grid -name tile -macro -cells $tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# srams
# The M5 straps cross the srams' M4 rails. The srams' grid repeats the core's M8 and M9 straps over them,
# joined to the M7 straps below.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid sram -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M7 M8}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

check_supplies
write_db $build/pdn.odb
