source flow/asap7.tcl
set build $::env(LEVEL_BUILD)
read_db $build/scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc constraints/aeq_lane_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc cell_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return $area
}

# GLOBAL PLACEMENT
# The target density sits 8 points over the utilization after the scan swap, which spreads the cells evenly.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set density [expr {min(0.9, [cell_area] / $core_area + 0.08)}]
puts [format "place: utilization %.1f%% before placement, density %.2f" [expr {100 * [cell_area] / $core_area}] $density]
global_placement -density $density -timing_driven -routability_driven

# SCAN CHAINS
# Chains by clock family, each family's chains on the scan port indices listed.
set chain_plan [dict create core {0 1 2 3 4} ring {5}]
source flow/stitch.tcl

# REPAIR
# buffer_ports leaves out inputs under case analysis, so scan_en and test_mode get their buffers by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach name {scan_en test_mode} {
  set net [[$block findBTerm $name] getNet]
  if {[llength [$net getITerms]] > 0} {
    insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${name}_input_buffer -net_name ${name}_buffered
  }
}
repair_design
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
set report_file $build/reports/place_timing.rpt
file mkdir $build/reports
source flow/timing_report.tcl
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/place_worst.rpt
set slvt_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
puts [format "place: %d instances, utilization %.1f%%, SLVT %.1f%% of cells" [llength [$block getInsts]] \
  [expr {100 * [cell_area] / $core_area}] [expr {100.0 * $slvt_count / [llength [$block getInsts]]}]]

write_db $build/placed.odb
