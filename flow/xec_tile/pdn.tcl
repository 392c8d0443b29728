source flow/xec_tile/setup.tcl

read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# grid
# M1 and M2 rails follow the rows. M5 and M6 straps cross them, and the M6 straps are the tile's supply pins,
# which the cluster reaches from its M7 straps.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# straps from edge to edge
# The first VDD and VSS pair lies on one edge of the core and the last on the opposite edge, with the pitch of
# at most strap_pitch that spaces the pairs evenly between them. A fixed offset left the last M6 pair of
# tile-route-1 3 um short of the north edge, and the rows beyond it had the worst drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {layer width spacing extent} [list M5 0.12 0.072 [$core dx] M6 0.288 0.096 [$core dy]] {
  set span [expr {2 * $width + $spacing}]
  set free [expr {double($extent) / $dbu - $span}]
  set intervals [expr {int(ceil($free / $strap_pitch))}]
  set pitch [expr {2 * floor($free / $intervals * $dbu / 2) / $dbu}]
  utl::info FLW 70 [format "%s straps: %d pairs at %.3f um pitch" $layer [expr {$intervals + 1}] $pitch]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset 0
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_supplies
write_db $build/pdn.odb
