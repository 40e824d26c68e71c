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

# CLOCK ROOT
# The cells clocked straight from the clk_core pin (the three gates and the registers that set their enables) stand in
# the first rows beside the pin, fixed before global placement. The gates become the hub's LVT ICGx4, so that the lane's
# three clocks leave the root as the hub's do.
set clock_pin_net [[$block findBTerm clk_core] getNet]
set root_cells [lmap iterm [$clock_pin_net getITerms] {$iterm getInst}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates [lsearch -all -inline -glob -index 0 [lmap inst $root_cells {list [[$inst getMaster] getName] $inst}] ICG*]
set gates [lmap entry $gates {lindex $entry 1}]
if {[llength $gates] != 3} {
  error "clock root: [llength $gates] gates on the clk_core pin's net, 3 expected"
}
foreach inst $gates {
  $inst swapMaster $gate_master
}
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set row_height 270
set site_width 54
set root_x [expr {[$core xMin] + $site_width * round(([$pin_box xMin] - [$core xMin]) / double($site_width)) - 20 * $site_width}]
set column 0
foreach inst $gates {
  $inst setLocation [expr {$root_x + $column * 16 * $site_width}] [expr {[$core yMin] + 2 * $row_height}]
  $inst setPlacementStatus FIRM
  incr column
}
set column 0
foreach inst [lmap inst $root_cells {expr {$inst in $gates ? [continue] : $inst}}] {
  $inst setLocation [expr {$root_x + $column * 16 * $site_width}] [expr {[$core yMin] + 3 * $row_height}]
  $inst setPlacementStatus FIRM
  incr column
}
puts [format "place: clock root at %.1f um with %d gates and %d registers" [ord::dbu_to_microns $root_x] [llength $gates] \
  [expr {[llength $root_cells] - [llength $gates]}]]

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
source flow/lockup.tcl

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
# The root cells were put on the rows without regard to the tap cells, so the legalizer may move them by a few sites.
foreach inst $root_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}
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
