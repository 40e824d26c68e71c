source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
set corner $::env(ECO_CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $build/$from.odb
set block [ord::get_db_block]

# CORNER
# One corner a session, as in the repair stages before routing: setup at SS, then hold at FF on the result.
read_corner_views $build $corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M5-$::env(ROUTE_TOP_LAYER)

# EXTRACTED PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/${to}_before.spef
read_spef $build/${to}_before.spef
report_slack "eco $corner, before" $corner

# REPAIR
# Cells are recorded first, so that every net on a new, moved or resized cell can be routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {$corner eq "ss"} {
  repair_timing -setup -setup_margin 5
} else {
  repair_timing -hold -hold_margin 10
}
detailed_placement
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed_nets] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $build/reports/${to}_drc.rpt -verbose 1
set markers 0
if {[file exists $build/reports/${to}_drc.rpt]} {
  set report [open $build/reports/${to}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts [format "eco: detailed route %d s, %d DRC markers" [expr {[clock seconds] - $start}] $markers]
write_db $build/$to.odb

# EXTRACTED TIMING AFTER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/${to}_after.spef
read_spef $build/${to}_after.spef
report_slack "eco $corner, after" $corner
