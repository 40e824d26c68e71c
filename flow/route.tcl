source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
set top_layer $::env(ROUTE_TOP_LAYER)
set start_stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "cts"}]
read_db $build/$start_stage.odb
set block [ord::get_db_block]

# CORNERS
# Macros are timed by their own views: an SRAM by the kit's single view at both corners, a hardened block by its view for each corner.
# A level with generated clocks routes with the slow corner alone (ROUTE_CORNERS=ss), since with both corners loaded
# a generated clock's latency mixes them and repair chases paths that fail at neither corner.
set corners [expr {[info exists ::env(ROUTE_CORNERS)] ? $::env(ROUTE_CORNERS) : "ss ff"}]
read_corner_views $build $corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# M2 carries most pin access, so it keeps the largest share of its tracks free for the detailed router.
set start [clock seconds]
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.15
file mkdir $build/reports
# A level may stop its overflow iterations early and leave the rest to the detailed router (ROUTE_OVERFLOW_ITERATIONS).
set overflow_options {-congestion_iterations 50}
if {[info exists ::env(ROUTE_OVERFLOW_ITERATIONS)]} {
  set overflow_options [list -congestion_iterations $::env(ROUTE_OVERFLOW_ITERATIONS) -allow_congestion]
}
global_route {*}$overflow_options -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route" $corners

# REPAIR ON ROUTED ESTIMATES
# A level may keep the buffers of its earlier repairs (ROUTE_KEEP_BUFFERS=1). On the top, whose placement cuts wires
# with repeaters, this repair stopped in its first move, buffer removal, with the incremental global route's usage
# wrapped below zero (GRT-0228, usage 65535).
set timing_options {}
if {[info exists ::env(ROUTE_KEEP_BUFFERS)]} {
  set timing_options {-skip_buffer_removal}
}
global_route -start_incremental
repair_design
if {"ff" in $corners} {
  repair_timing -setup -hold -hold_margin 15 {*}$timing_options
} else {
  repair_timing -setup {*}$timing_options
}
detailed_placement
global_route -end_incremental {*}[lrange $overflow_options 2 end] -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "global route, repaired" $corners
puts [format "route: global route and repair %d s" [expr {[clock seconds] - $start}]]
write_db $build/groute.odb

# ANTENNAS
set antenna_nets [check_antennas -report_file $build/reports/antenna_global.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set report [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts [format "route: detailed route %d s, %d DRC markers" [expr {[clock seconds] - $start}] $markers]
set antenna_nets [check_antennas -report_file $build/reports/antenna.rpt]
puts "route: $antenna_nets nets over the antenna rules"
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
puts [format "route: %d instances, %.0f um2 of cells, %.1f%% of the core" [llength [$block getInsts]] $cell_area \
  [expr {100 * $cell_area / ([$core dx] * [$core dy] / 1.0e6)}]]

write_db $build/route.odb
