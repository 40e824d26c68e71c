source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
read_db $build/hold.odb
set block [ord::get_db_block]

# CLOCK NET RULES
# The global router takes the non-default rule off one congested clock net at a time and starts its overflow
# iterations again each time (GRT-0273). On the top that took 30 minutes a net, so every clock net routes at the
# default rule, the trunk too.
set nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend nets [$net getName]
  }
}
puts "route: non-default rule taken off [llength $nets] clock nets"

# ELECTRICAL REPAIR ON SCALED WIRES
# The sixth attempt's sign-off run found 498 slew and 2 capacitance misses at SS after routing, although the repairs
# before it (placement estimates, then global-route estimates) had left none. The worst were placement's repair
# buffers driving long nets (0.43 ns against 0.32) and the test_mode net (1.27 ns at the clock gates' SE pins), which
# no repair saw, since test_mode is held at 0 by case analysis and a constant net carries no slew in the timer. On
# that attempt's routed top the extraction gave the signal nets 1.33 times the capacitance and 1.10 times the
# resistance of the platform's wire model (record "First top clock tree and routing", section "ECO rework"), so the
# repair here runs on that model scaled by those ratios, with test_mode free, before the global route.
read_corner_views $build ss
set ::clock_tree_built 1
read_sdc constraints/aeq_top_flow.sdc
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance [expr {1.10 * 3.23151E-02}] -capacitance [expr {1.33 * 1.73323E-01}]
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.115
set_dont_use $dont_use_cells
estimate_parasitics -placement

file mkdir $build/reports
proc electrical_count {stage file} {
  global build
  sta::redirect_file_begin $build/reports/$file
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts [format "route: %s, %d slew, %d capacitance, %d fanout misses at SS on scaled wires" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
electrical_count "before repair" electrical_before.rpt
report_slack "electrical repair, before" ss
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
electrical_count "after repair" electrical_after.rpt
report_slack "electrical repair, after" ss

write_db $build/route_ready.odb
