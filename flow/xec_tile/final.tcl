source flow/xec_tile/setup.tcl

read_kit_liberty $platform $corner $flavours
read_db $build/eco.odb
set block [ord::get_db_block]

# layout checks
check_placement
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# hand-off
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
write_scan_definition $build/scan_chains.json $design $ports scan_en {clk_core clk_ring}

# parasitics
# The kit has one set of extraction rules, so every corner reads the same SPEF.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef

# cells and area
set counts {}
set areas {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set kind logic
  if {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } elseif {[string match SDFH* $name] || [string match DLL* $name]} {
    set kind registers
  } elseif {[string match ICG* $name]} {
    set kind clock_gates
  } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set kind clock_buffers
  } elseif {[string match hold* [$inst getName]]} {
    set kind hold_buffers
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffers
  }
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) +
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set file [open $build/final_cells.txt w]
set placed 0
set placed_area 0.0
foreach kind {registers clock_gates logic buffers hold_buffers clock_buffers taps fill} {
  if {![dict exists $counts $kind]} continue
  puts $file [format "%-14s %7d %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ne "fill"} {
    incr placed [dict get $counts $kind]
    set placed_area [expr {$placed_area + [dict get $areas $kind]}]
  }
}
puts $file [format "%-14s %7d %9.1f um2, %.1f%% of the %.1f um2 core" placed $placed $placed_area \
  [expr {100 * $placed_area / $core_area}] $core_area]
close $file

# router markers
set markers 0
set report [open $build/eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
set file [open $build/final_drc.txt w]
puts $file "router markers $markers"
close $file
