source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
read_db $build/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}].odb
set block [ord::get_db_block]

# FILL
# Decap cells placed after routing can break spacing to the wires, so the rows take plain filler cells only, of each flavor so that every gap matches the implant of its neighbours.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
check_placement -verbose
set antenna_nets [check_antennas -report_file $build/reports/antenna_final.rpt]
set unconnected 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [concat [$net getITerms] [$net getBTerms]]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "final: net [$net getName] has no wire"
    incr unconnected
  }
}
set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
set fill_count [llength [lsearch -all $masters FILLER*]]
set cell_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    incr slvt_count [string match *_ASAP7_75t_SL [$master getName]]
  }
}
set core [$block getCoreArea]
set cells [expr {[llength $masters] - $fill_count}]
puts [format "final: %d cells, %.0f um2, %.1f%% of the core, SLVT %.1f%% of cells" $cells $cell_area \
  [expr {100 * $cell_area / ([$core dx] * [$core dy] / 1.0e6)}] [expr {100.0 * $slvt_count / $cells}]]
puts "final: $fill_count filler cells, $antenna_nets antenna nets, $unconnected signal nets without wires"
if {$unconnected > 0} {
  error "$unconnected signal nets are not routed"
}

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# EXTRACTED TIMING
# A level with generated clocks reports with the slow corner alone (ROUTE_CORNERS=ss), as it is routed.
set corners [expr {[info exists ::env(ROUTE_CORNERS)] ? $::env(ROUTE_CORNERS) : "ss ff"}]
read_corner_views $build $corners
source $platform_dir/setRC.tcl
# The timer sees extracted parasitics only once they are read back from SPEF. The constraints follow them, so that
# the port budgets take the reference register that sign-off takes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_slack final $corners

# CLOCK INSERTION
# Late arrival at SS on the extracted trees, against the 30 ps that the divided trees may stand from clk_core. Each
# register counts for the clock that reaches its pin, since all_registers counts the divided clocks' under clk_core too.
set means {}
foreach clock {clk_core clk_div2 clk_div4 clk_ring} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lmap item [get_property $pin clocks] {get_name $item}] eq [list $clock]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock: final, %s insertion min %.1f mean %.1f max %.1f ps" $clock \
    [tcl::mathfunc::min {*}$times] [dict get $means $clock] [tcl::mathfunc::max {*}$times]]
}
foreach clock {clk_div2 clk_div4} {
  puts [format "clock: final, %s mean %+.1f ps from clk_core" $clock [expr {[dict get $means $clock] - [dict get $means clk_core]}]]
}

