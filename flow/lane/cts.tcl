source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
read_db $build/placed.odb

# CORNERS
read_corner_views $build {ss ff}
read_sdc constraints/aeq_lane_flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CLOCK ROOT
# The placement stage fixed the three gates and the root registers beside the clk_core pin. Each gate's output net gets
# a tree of its own, and the pin's short net to the root is left as it is.
set clock_pin_net [[$block findBTerm clk_core] getNet]
set gate_nets [dict create]
set root_names {}
foreach iterm [$clock_pin_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {u_gate_([a-z0-9]+)} [$inst getName] -> kind] && [string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_nets clk_$kind [[$inst findITerm GCLK] getNet]
  } else {
    lappend root_names [string map {\\ {}} [$inst getName]]
  }
}
if {[lsort [dict keys $gate_nets]] ne {clk_core clk_div2 clk_div4}} {
  error "clock root: gates [dict keys $gate_nets] on the clk_core pin's net"
}
puts "clock: root of [dict size $gate_nets] gates and [llength $root_names] registers on the clk_core pin"

# TREES
set clock_buffer BUFx12_ASAP7_75t_L
set ring_net [[$block findBTerm clk_ring] getNet]
clock_tree_synthesis -clk_nets [concat [lmap net [dict values $gate_nets] {$net getName}] [$ring_net getName]] \
  -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# CLOCK WIRE ESTIMATE
# The layer capacitance of setRC counts the coupling of a fully used layer. The clock wires run on M5 and M6, which are mostly empty, with double spacing on the trunks, and
# extract at about two thirds of it (0.115 fF/um, from the first routed lane). Balance and repair use that value, since the trees otherwise read 26 ps too slow for clk_core and 7 ps for the divided clocks.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.115
estimate_parasitics -placement
detailed_placement

# BALANCE
# The divided clocks must reach their registers within 30 ps of clk_core. Their trees are shallower, so each gets buffers at its gate while it arrives over 20 ps before clk_core. A buffer adds about 23 ps, and stopping short of clk_core keeps the divided-to-core paths, the tightest crossings, from losing setup.
# all_registers counts the divided clocks' registers under clk_core too, so each register is taken by the clock that
# reaches its pin. The root registers take clk_core at the pin and are no part of its tree, so they are left out.
proc insertion {clock} {
  global root_names
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lmap item [get_property $pin clocks] {get_name $item}] ne [list $clock]} {
      continue
    }
    if {[string map {\\ {}} [get_full_name [$pin instance]]] ni $root_names} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

# The tree builder replaces a gate's output net, so it is found again from the gate.
proc root_net {clock} {
  global block
  if {$clock eq "clk_ring"} {
    return [[$block findBTerm clk_ring] getNet]
  }
  set kind [string map {clk_ ""} $clock]
  foreach inst [$block getInsts] {
    if {[string match *u_gate_${kind}.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      return [[$inst findITerm GCLK] getNet]
    }
  }
  error "no gate for $clock"
}

# Each clock pin drives one buffer beside it, so the top's driver sees the same load on both pins and no tree starts with a long wire from its pin.
foreach port {clk_core clk_ring} {
  set net [[$block findBTerm $port] getNet]
  set x [ord::dbu_to_microns [[[lindex [$net getBTerms] 0] getBBox] xMin]]
  insert_buffer -net [$net getName] -buffer_cell $clock_buffer -location [list $x 1.5] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port_net
}
estimate_parasitics -placement

set padding 0
foreach clock {clk_div2 clk_div4} {
  for {set count 0} {$count < 8} {incr count} {
    set core_mean [lindex [insertion clk_core] 1]
    set mean [lindex [insertion $clock] 1]
    if {$core_mean - $mean <= 20.0} {
      break
    }
    set net [root_net $clock]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [lmap value [$driver getLocation] {ord::dbu_to_microns $value}] x y
    set name ${clock}_balance_$count
    puts [format "clock: %s mean %.1f ps against clk_core %.1f ps, buffer %s at its gate" $clock $mean $core_mean $name]
    insert_buffer -net [$net getName] -buffer_cell $clock_buffer -location [list $x [expr {$y + 1.0}]] -buffer_name $name -net_name ${name}_net
    incr padding
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# INSERTION AT SS
# Insertion is the late arrival at the register clock pins with the 5% derate, so it reads a little over the mean that the port budgets use.
set core_mean [lindex [insertion clk_core] 1]
set spread 0.0
foreach clock {clk_core clk_div2 clk_div4 clk_ring} {
  lassign [insertion $clock] first mean last count
  puts [format "clock: %s %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" $clock $count $first $mean $last [expr {$last - $first}]]
  if {$clock in {clk_div2 clk_div4}} {
    set spread [expr {max($spread, abs($mean - $core_mean))}]
  }
}
set root_times {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string map {\\ {}} [get_full_name [$pin instance]]] in $root_names} {
    lappend root_times [get_property $pin arrival_max_rise]
  }
}
if {[llength $root_times] == 0} {
  error "no root register on clk_core"
}
puts [format "clock: %d root registers at %.1f to %.1f ps (they set the gates' enables, so they take the pin's clock)" \
  [llength $root_times] [tcl::mathfunc::min {*}$root_times] [tcl::mathfunc::max {*}$root_times]]
puts [format "clock: %d balance buffers, divided trees within %.1f ps of clk_core" $padding $spread]
if {$spread > 30.0} {
  error [format "divided clock trees are %.1f ps from clk_core, over 30 ps" $spread]
}

# TRUNKS
# The kit allows only odd multiples of the minimum width on M5 and M6 (M5.W.3, M6.W.3), so the trunks take double spacing at the minimum width.
create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064} -width {M5 0.024 M6 0.032}
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

set trunks 0
set trunk_roots [lmap clock {clk_core clk_div2 clk_div4 clk_ring} {root_net $clock}]
lappend trunk_roots [[$block findBTerm clk_core] getNet]
foreach root $trunk_roots {
  foreach net [tree_nets $root] {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]}}]
    if {[lsearch -exact $sinks 1] < 0} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "clock: $trunks trunk nets on the clock_trunk rule"

# REPAIR
# Port budgets count from the mean clock arrival, so the constraints are read again on the built trees.
set ::clock_tree_built 1
read_sdc constraints/aeq_lane_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 15 -setup_margin 0
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
set report_file $build/reports/cts_timing.rpt
file mkdir $build/reports
source flow/timing_report.tcl
report_slack cts {ss ff}
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/cts_hold.rpt
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set slvt_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
puts [format "cts: %d instances, utilization %.1f%%, SLVT %.1f%% of cells" [llength [$block getInsts]] \
  [expr {100 * $cell_area / ([$core dx] * [$core dy] / 1.0e6)}] [expr {100.0 * $slvt_count / [llength [$block getInsts]]}]]

write_db $build/cts.odb
