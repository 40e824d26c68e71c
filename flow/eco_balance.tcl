# ECO balance round of the top, at SS on the routed database of the first hold round: the top's clock trees are
# balanced to the lanes' registers on the extraction of routed wires, then setup is repaired and the die routed again.
# The setup round balances before any wire of the clock nets that it lays again exists, on placement estimates, and on
# the short-reset fixes build's databases those came out 30 to 40 ps short on clk_core's re-laid level-3 net and on
# its leaves' new connections (runs/top_clock_balance_build.rst): the routed clk_core leaves stood from +16 to +120 ps
# after the lanes' mean register arrival, and one lane pair 34 ps after the other. Here every change is planned from
# the arrivals read on the extraction before it, and made once, so that no decision rests on a net changed in the
# session.
source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set top_layer $::env(ROUTE_TOP_LAYER)
set lane_build [file join [file dirname $build] aeq_lane]
read_db $build/$from.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

read_corner_views $build ss
source $platform_dir/setRC.tcl
# The tree stage's clock wire values (flow/top/cts.tcl), for the nets changed here, estimated from placement.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.115
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.15

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/${to}_before.spef
estimate_parasitics -placement
read_spef $build/${to}_before.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_slack "eco balance ss, before" ss

# NETLIST SNAPSHOT
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

set start [clock seconds]
global_route -start_incremental -allow_congestion
# As in the ECO rounds (flow/eco.tcl): the resizer estimates the nets it changes from placement.
rename design_is_routed design_is_routed_db
proc design_is_routed {args} {
  return 0
}

# READINGS
proc iterm_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  foreach pattern [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  error "eco balance: no timer pin for $name"
}
proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "eco balance: no late arrival at [get_full_name $pin]"
  }
  return $value
}
proc mean_of {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc lane_tree_latency {clock} {
  global lane_build
  set file [open $lane_build/aeq_lane_ss.latency]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "eco balance: lane latency line not understood: $line"
    }
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  error "eco balance: no tree latency for $clock in the lane's latency file"
}
# The lanes' pins of a clock pin name: the timer pin of each lane.
proc lane_pins {pin_name} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "aeq_lane"} {
      lappend pins [get_pins [$inst getName]/$pin_name]
    }
  }
  if {[llength $pins] == 0} {
    error "eco balance: no lane pins $pin_name"
  }
  return $pins
}
proc lane_pin_name {clock} {
  expr {$clock eq "clk_ring" ? "clk_ring" : "clk_core"}
}
# The top's leaves: clock buffers that drive registers or SRAM clock pins and no other clock cell, by clock, each with
# the mean late arrival at its registers.
set balanced_clocks {clk_core clk_div2 clk_div4 clk_ring}
proc clock_leaves {} {
  global block balanced_clocks
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_leaf|clock_sibling|eco_clock)} [$inst getName]]
        || [string match clock_leaf_delay* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set registers {}
    set cells 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|ICG)} [$master getName]] || [$master getName] eq "aeq_lane"} {
        incr cells
      } else {
        lappend registers [iterm_pin $iterm]
      }
    }
    if {[llength $registers] == 0 || $cells > 0} {
      continue
    }
    set clocks {}
    foreach clock [get_property [get_pins [$inst getName]/Y] clocks] {
      if {[get_name $clock] in $balanced_clocks} {
        lappend clocks [get_name $clock]
      }
    }
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend leaves [lindex $clocks 0] [list $inst [mean_of [lmap pin $registers {late_arrival $pin}]]]
  }
  return $leaves
}
# The buffers in series in front of an instance's input whose names match a pattern, nearest the tree first, each
# with its delay: the late arrival at its load's input less that at its own.
proc chain_in_front {inst pattern} {
  set chain {}
  set load $inst
  while 1 {
    set driver {}
    foreach iterm [[[$load findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match $pattern [$driver getName]]
        || [llength [[[$driver findITerm Y] getNet] getITerms]] != 2
        || [llength [[[$driver findITerm Y] getNet] getBTerms]] != 0} {
      return $chain
    }
    set delay [expr {[late_arrival [get_pins [$load getName]/A]] - [late_arrival [get_pins [$driver getName]/A]]}]
    set chain [linsert $chain 0 [list $driver $delay]]
    set load $driver
  }
}
# The time that taking out the first j buffers of a chain saves. Where the chain starts on a tree net, its first buffer
# takes that net's slow slew and the longest delay, and the buffer next in line takes it over: taking out the first j
# saves the delays of buffers 2 to j+1, and taking out all of them also saves about one ordinary buffer (the shorter of
# the first and the last) while the leaf takes the slow slew. Where it starts on a strong driver (slow_slew 0), each
# buffer saves its own delay.
proc chain_saving {chain count slow_slew} {
  set delays [lmap entry $chain {lindex $entry 1}]
  set length [llength $delays]
  if {!$slow_slew} {
    set saving 0.0
    foreach delay [lrange $delays 0 [expr {$count - 1}]] {
      set saving [expr {$saving + $delay}]
    }
    return $saving
  }
  set saving 0.0
  foreach delay [lrange $delays 1 [expr {min($count, $length - 1)}]] {
    set saving [expr {$saving + $delay}]
  }
  if {$count == $length && $length > 0} {
    set saving [expr {$saving + min([lindex $delays 0], [lindex $delays end], $::delay_step)}]
  }
  return $saving
}
# The number of buffers to take out of a chain that brings an excess nearest to zero.
proc best_count {chain excess slow_slew} {
  set best 0
  set best_left [expr {abs($excess)}]
  for {set count 1} {$count <= [llength $chain]} {incr count} {
    set left [expr {abs($excess - [chain_saving $chain $count $slow_slew])}]
    if {$left < $best_left} {
      set best $count
      set best_left $left
    }
  }
  return $best
}

# PLAN
# The target of each clock is the lanes' mean register arrival (the mean arrival at the lanes' pins plus the lane's own
# mean tree latency from its abstract) plus 20 ps. The derates (0.95 early, 1.05 late) put a register's early arrival
# about 10% under its late one, and the lanes' registers spread late of their mean more than early: on the short-reset
# fixes build lane 3's registers read 459.1 ps late on average, its earliest 416.0 ps early (0.906 of that mean) and
# its latest 508.0 ps late, 49 ps after it. A top register 20 ps after the lanes' mean keeps its early arrival above the
# lanes' earliest and its late one under their latest, so the skew stays the lanes' own. A leaf within 15 ps of its
# target is left; a delay buffer (BUFx4) takes about 27 ps.
set target_offset 20.0
set balance_band 15.0
set delay_step 27.0
set delay_buffer BUFx4_ASAP7_75t_L

# 1. The lanes' pins: each lane pin driver's group of pins, with the lane delay buffers in front of that driver. A group
#    over 15 ps after the earliest loses those delay buffers that bring it nearest to it; then a group over 15 ps ahead
#    of the latest gets delay buffers.
set removals {}
set insertions {}
set pin_shift [dict create]
foreach pin_name {clk_core clk_ring} {
  set groups [dict create]
  foreach pin [lane_pins $pin_name] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "eco balance: the lane pin [get_full_name $pin] has [llength $driver] drivers"
    }
    dict lappend groups [get_full_name [get_cells -of_objects $driver]] $pin
  }
  set means [dict map {driver pins} $groups {mean_of [lmap pin $pins {late_arrival $pin}]}]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set planned [dict create]
  dict for {driver arrival} $means {
    set shift 0.0
    set excess [expr {$arrival - $earliest}]
    if {$excess > $balance_band} {
      set chain [chain_in_front [sta::sta_to_db_inst [get_cells $driver]] lane_clock_delay*]
      set count [best_count $chain $excess 0]
      if {$count > 0} {
        set shift [expr {-[chain_saving $chain $count 0]}]
        foreach entry [lrange $chain 0 [expr {$count - 1}]] {
          lappend removals [lindex $entry 0]
        }
        puts [format "eco balance: lane pins of %s on %s %.1f ps after the earliest, %d delay buffers out (%.1f ps)" \
          $pin_name $driver $excess $count [expr {-$shift}]]
      }
    }
    dict set planned $driver [expr {$arrival + $shift}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $planned]]
  dict for {driver arrival} $planned {
    set gap [expr {$latest - $arrival}]
    set count [expr {min(4, int(round($gap / $delay_step)))}]
    if {$gap > $balance_band && $count > 0} {
      lappend insertions [list [sta::sta_to_db_inst [get_cells $driver]] $count lane_clock_delay]
      dict set planned $driver [expr {$arrival + $count * $delay_step}]
      puts [format "eco balance: lane pins of %s on %s %.1f ps ahead of the latest, %d delay buffers in" $pin_name \
        $driver $gap $count]
    }
    foreach pin [dict get $groups $driver] {
      dict set pin_shift [get_full_name $pin] [expr {[dict get $planned $driver] - [dict get $means $driver]}]
    }
  }
}
set targets [dict create]
foreach clock $balanced_clocks {
  set pins [lane_pins [lane_pin_name $clock]]
  set planned_pins [lmap pin $pins {expr {[late_arrival $pin] + [dict get $pin_shift [get_full_name $pin]]}}]
  dict set targets $clock [expr {[mean_of $planned_pins] + [lane_tree_latency $clock] + $target_offset}]
}

# 2. The roots: while the median top leaf of a clock stands over 15 ps after its target, root balance buffers come out,
#    as many as bring it nearest.
set leaves [clock_leaves]
set root_shift [dict create]
foreach clock $balanced_clocks {
  dict set root_shift $clock 0.0
  if {![dict exists $leaves $clock]} {
    continue
  }
  set excess [expr {[median [lmap entry [dict get $leaves $clock] {lindex $entry 1}]] - [dict get $targets $clock]}]
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match ${clock}_balance* [$inst getName]]} {
      set load {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend load $iterm
        }
      }
      if {[llength $load] != 1} {
        error "eco balance: [$inst getName] is not a buffer in a chain"
      }
      lappend chain [list $inst [expr {[late_arrival [iterm_pin [lindex $load 0]]] - [late_arrival [get_pins [$inst getName]/A]]}]]
    }
  }
  set count [expr {$excess > $balance_band ? [best_count $chain $excess 0] : 0}]
  if {$count > 0} {
    dict set root_shift $clock [expr {-[chain_saving $chain $count 0]}]
    foreach entry [lrange $chain 0 [expr {$count - 1}]] {
      lappend removals [lindex $entry 0]
    }
  }
  puts [format "eco balance: %s target %.1f ps, median leaf %+.1f ps from it, %d of %d root balance buffers out (%.1f ps)" \
    $clock [dict get $targets $clock] $excess $count [llength $chain] [expr {-[dict get $root_shift $clock]}]]
}

# 3. The leaves: a leaf over 15 ps after its target loses the delay buffers in front of it that bring it nearest; one
#    over 15 ps ahead gets delay buffers (at most four).
set planned_offsets [dict create]
set taken_out 0
set put_in 0
set left_late 0
dict for {clock entries} $leaves {
  set target [dict get $targets $clock]
  foreach entry $entries {
    lassign $entry inst arrival
    set excess [expr {$arrival + [dict get $root_shift $clock] - $target}]
    if {$excess > $balance_band} {
      set chain [chain_in_front $inst clock_leaf_delay*]
      set count [best_count $chain $excess 1]
      if {$count > 0} {
        set excess [expr {$excess - [chain_saving $chain $count 1]}]
        foreach item [lrange $chain 0 [expr {$count - 1}]] {
          lappend removals [lindex $item 0]
        }
        incr taken_out $count
      } else {
        incr left_late
      }
    } elseif {$excess < -$balance_band} {
      set count [expr {min(4, int(round(-$excess / $delay_step)))}]
      if {$count > 0} {
        lappend insertions [list $inst $count clock_leaf_delay]
        set excess [expr {$excess + $count * $delay_step}]
        incr put_in $count
      }
    }
    dict lappend planned_offsets $clock $excess
  }
}
foreach clock $balanced_clocks {
  if {![dict exists $leaves $clock]} {
    continue
  }
  set before [lmap entry [dict get $leaves $clock] {expr {[lindex $entry 1] - [dict get $targets $clock]}}]
  set after [dict get $planned_offsets $clock]
  puts [format "eco balance: %s leaves from %+.1f to %+.1f ps of the target (median %+.1f), planned %+.1f to %+.1f (median %+.1f)" \
    $clock [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [median $before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [median $after]]
}
puts "eco balance: $taken_out leaf delay buffers out, $put_in in, $left_late late leaves with none to take out"

# CHANGES
# Buffers come out in the database and go in through the resizer, which stops on parasitics left inconsistent by a
# database change (EST-0104), so the parasitics are read again between the two.
foreach inst $removals {
  set load {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  $load disconnect
  $load connect $input_net
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
estimate_parasitics -placement
read_spef $build/${to}_before.spef
foreach entry $insertions {
  lassign $entry inst count name
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [list [$inst getName]/A] -buffer_cell $delay_buffer \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units) + 1.0}]] \
      -buffer_name $name -net_name ${name}_net
  }
}
estimate_parasitics -placement
read_spef $build/${to}_before.spef
puts "eco balance: [llength $removals] delay buffers taken out, [llength $insertions] places given delay buffers"

# SETUP
# The balance moves the top's registers against the lanes', so setup is repaired on the new clocks, as in the setup
# round; hold at FF follows in the Vt-swap round and the second hold round.
repair_timing -setup -setup_margin 5 -skip_buffer_removal
rename design_is_routed {}
rename design_is_routed_db design_is_routed

# LEGALIZATION, GLOBAL AND DETAILED ROUTE
# As in the ECO rounds (flow/eco.tcl): unchanged cells are locked while the changed ones are legalized, the changed nets
# are laid again by the incremental global route, and the whole die is routed again from the guides.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_slack "eco balance ss, repaired on estimates" ss
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $changed_nets $name]
      && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set changed_nets $name $net
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 30
puts [format "eco balance: %d nets routed again, balance, repair and global route %d s" [dict size $changed_nets] \
  [expr {[clock seconds] - $start}]]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set start [clock seconds]
detailed_route -output_drc $build/reports/${to}_drc.rpt -verbose 1
set report [open $build/reports/${to}_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts [format "eco balance: detailed route %d s, %d DRC markers" [expr {[clock seconds] - $start}] $markers]
set antenna_nets [check_antennas -report_file $build/reports/${to}_antenna.rpt]
puts "eco balance: $antenna_nets nets over the antenna rules"
write_db $build/$to.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/${to}_after.spef
read_spef $build/${to}_after.spef
report_slack "eco balance ss, after" ss
set leaves [clock_leaves]
foreach clock $balanced_clocks {
  if {[dict exists $leaves $clock]} {
    set offsets [lmap entry [dict get $leaves $clock] {expr {[lindex $entry 1] - [dict get $targets $clock]}}]
    puts [format "eco balance: %s routed, leaves from %+.1f to %+.1f ps of the planned target (median %+.1f)" $clock \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [median $offsets]]
  }
}
