source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
set corner $::env(ECO_CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set top_layer $::env(ROUTE_TOP_LAYER)
read_db $build/$from.odb
set block [ord::get_db_block]

# CORNER
# One corner a session, as in the repair stages before routing: setup at SS, then hold at FF on the result.
read_corner_views $build $corner
source $platform_dir/setRC.tcl
# The tree stage's clock wire values (flow/top/cts.tcl), for the clock nets that this round builds or lays again and
# estimates from placement.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.115
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.15

# EXTRACTED PARASITICS
# Placement estimates are loaded first and then overwritten by the extraction, so that the resizer estimates
# only the nets it changes, from placement.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/${to}_before.spef
estimate_parasitics -placement
read_spef $build/${to}_before.spef

# CONSTRAINTS
# The port budgets take the register nearest the mean clock arrival when the constraints are read, so they are read
# on the extraction, as sign-off reads them. Read before it, they took another register, and the flow read +9.7 ps of
# hold on scan_in[24] where sign-off read -13.7 ps (seventh attempt).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_slack "eco $corner, before" $corner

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

# REPAIR
# repair_timing takes the changed nets of a routed design from global routes that a fresh session rebuilds
# from the guides, and those stop short of some pins here (RSZ-0074). It is made to see the design as placed,
# so that it estimates them from placement and keeps the extraction for every other net.
set start [clock seconds]
global_route -start_incremental -allow_congestion
rename design_is_routed design_is_routed_db
proc design_is_routed {args} {
  return 0
}
# The timer's pin for a database pin. Names with brackets are escaped in the database and matched either way here.
proc iterm_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  foreach pattern [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  error "eco: no timer pin for $name"
}
# The parasitics after a change in the database: placement estimates, then the extraction over every net it has.
proc reload_parasitics {} {
  global build to
  estimate_parasitics -placement
  read_spef $build/${to}_before.spef
}
proc drive_strength {token} {
  regexp {^x(\d+)f?$} $token -> value
  return $value
}
proc larger_master {master} {
  global dont_use_cells
  if {![regexp {^(.+?)(x\d+f?)_ASAP7_75t_(SL|L|R)$} $master -> base token flavor]} {
    return {}
  }
  set own [drive_strength $token]
  set best {}
  set best_strength 1e9
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavor] {
    set name [get_name $cell]
    if {![regexp {^(.+?)(x\d+f?)_ASAP7_75t_(SL|L|R)$} $name -> other_base other_token] || $other_base ne $base} {
      continue
    }
    # A family that the repairs may not add (the scan flops) may still be sized where the design has it.
    set excluded 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name] && ![string match $pattern $master]} {
        set excluded 1
      }
    }
    set strength [drive_strength $other_token]
    if {!$excluded && $strength > $own && $strength < $best_strength} {
      set best $name
      set best_strength $strength
    }
  }
  return $best
}
# The database instances that drive the nets of the pins over the limits.
proc electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq {}} {
      # A port: nothing to size.
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      # A buffer is left to the buffer step below. On the ninth attempt the sizing took the repeater wire23419 from
      # BUFx16f to BUFx24, legalization moved it, and the hold round's route of its 87 um net ran 40 um south on M2
      # and M3: 333 ps at SS at wire23418/A against 320. A buffer halfway leaves each half about half the wire.
      if {![[$inst getMaster] isBlock] && ![string match BUF* [[$inst getMaster] getName]]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return [dict values $drivers]
}
if {$corner eq "ss"} {
  # CLOCK NETS OUT OF THEIR WAY
  # The route stage's global router sends some clock nets far round the band under the lanes, where the signal nets to
  # the lanes' south pins fill M4 and M6: on the short-reset fixes build the ring return registers' leaf, whose sinks
  # stand within 56 um, had 257 um of guides down to the die's south edge (runs/top_clock_after_route.rst), and sign-off
  # read 229 ps of clock slew at TT on it, and clk_core's root net took 38 ps of wire against 3 ps estimated. Laid
  # again among the routes that now stand, such a net goes straight: in a trial on that build's routed database, the
  # incremental global route took those two nets to 62 and 82 um of guides, with the same layers. The global router
  # lays a net again only when its pins change, so each clock net whose guides on M4 and above run over 40 um and 40%
  # beyond its pins' half-perimeter is built again as a new net with the same pins, named as the old one with
  # "_reroute", and this round's incremental global route lays it. The extraction, read by name, leaves the new net to
  # the placement estimate with the tree stage's clock wire values.
  set units [$block getDbUnitsPerMicron]
  set gcell [expr {15 * 0.036 * $units}]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      error "eco: the clock net [$net getName] has no global route guides"
    }
    set length 0.0
    foreach guide $guides {
      if {[[$guide getLayer] getName] in {M1 M2 M3}} {
        continue
      }
      set box [$guide getBox]
      set length [expr {$length + (max([$box dx], [$box dy]) - $gcell) / double($units)}]
    }
    if {$length <= $half_perimeter + 40 || $length <= 1.4 * $half_perimeter} {
      continue
    }
    set name [$net getName]
    set new [odb::dbNet_create $block ${name}_reroute]
    $new setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $new
    }
    odb::dbNet_destroy $net
    puts [format "eco: clock net %s laid again, half-perimeter %.1f um, guides %.1f um" $name $half_perimeter $length]
    incr rerouted
  }
  puts "eco: $rerouted clock nets laid again"
  if {$rerouted > 0} {
    reload_parasitics
  }

  # HUB FEED
  # The hub cells (the three gates, the divider counter, the block clock enable and the scan lock-up latch) take the
  # trunk through one feed buffer, and the route lays that net as it finds room: on the ninth attempt, with the trunk's
  # last buffer 36 um away, it ran on M2 to M4 among the hub cells, and sign-off read 70.7 ps of clock slew at TT on
  # their pins against 60. Where their pins read over 60 ps at SS on the extraction, the feed buffer moves to their
  # centre. The stage count of every core clock stays the same.
  set hub_net [[[$block findInst u_clocking.u_hub.u_gate_core.u_icg] findITerm CLK] getNet]
  set hub_driver {}
  set hub_sinks {}
  foreach iterm [$hub_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set hub_driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend hub_sinks $iterm
    }
  }
  if {$hub_driver eq {} || ![string match clock_hub_feed* [$hub_driver getName]]} {
    error "eco: the hub's clock net [$hub_net getName] is not driven by its feed buffer"
  }
  set hub_slew 0.0
  set units [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $hub_sinks {
    set hub_slew [expr {max($hub_slew, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {$hub_slew > 60} {
    # Placed, not fixed, so that legalization below finds it a free site beside the fixed hub cells.
    $hub_driver setPlacementStatus PLACED
    lassign [$hub_driver getLocation] old_x old_y
    set new_x [expr {round($sum_x / [llength $hub_sinks])}]
    set new_y [expr {round($sum_y / [llength $hub_sinks])}]
    $hub_driver setLocation $new_x $new_y
    puts [format "eco: %s moved from %.1f %.1f to %.1f %.1f um, hub clock pins at %.1f ps at SS" [$hub_driver getName] \
      [expr {$old_x / double($units)}] [expr {$old_y / double($units)}] [expr {$new_x / double($units)}] \
      [expr {$new_y / double($units)}] $hub_slew]
    estimate_parasitics -placement
    read_spef $build/${to}_before.spef
  } else {
    puts [format "eco: hub clock pins at %.1f ps at SS, trunk left as placed" $hub_slew]
  }

  # CLOCK LEAVES
  # Leaf drivers whose registers see over 60 ps of clock slew at SS (about 53 ps at TT, against sign-off's 60 ps at TT)
  # are sized up. At 70 ps the eighth attempt's final SPEF still read 69.5 ps at SS on u_capture.word_smp_data[57],
  # and sign-off read 59.9 ps at TT on it against 60. Two capture
  # leaves read 130 ps at SS and 115 ps at TT after routing on the seventh attempt.
  set leaf_masters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set larger BUFx16f_ASAP7_75t_L
  set sized_leaves 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_leaf_* [$inst getName]] || $master ni $leaf_masters} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]]] {
      if {[get_property $pin direction] eq "input"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > 60} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      puts [format "eco: %s %s to %s, clock slew %.1f ps" [$inst getName] $master $larger $worst]
      incr sized_leaves
    }
  }
  puts "eco: $sized_leaves clock leaf drivers sized up"
  # A master swapped in the database leaves the timer's parasitics inconsistent (EST-0104 in the repair), so they are
  # estimated and read back from the extraction again. The leaves' wires have not changed.
  if {$sized_leaves > 0} {
    estimate_parasitics -placement
    read_spef $build/${to}_before.spef
  }

  # CLOCK PINS FAR FROM THEIR LEAF
  # A register that its leaf reaches over more than 25 um of wire with over 60 ps of slew at SS moves to the nearest
  # other leaf of the same tree, if that stands at most half as far. On the branch rebuild, clkbuf_leaf_30_core_clock,
  # sized up here to BUFx16f, still gave 84.8 ps at TT at sign-off on u_capture.word_sym_data[53], 36 um west of it in
  # the channel under the lanes, where its two other registers read 9.7 and 21.4 ps. The leaves are balanced, so
  # another leaf's arrival is close to its own. Where no leaf is near enough, a clock buffer halfway along drives the
  # register alone.
  set leaf_points [dict create]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      set box [$inst getBBox]
      dict set leaf_points [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / (2.0 * [$block getDbUnitsPerMicron])}] \
        [expr {([$box yMin] + [$box yMax]) / (2.0 * [$block getDbUnitsPerMicron])}]]
    }
  }
  set moved_pins 0
  set clock_buffers {}
  dict for {leaf_name leaf_point} $leaf_points {
    set leaf [$block findInst $leaf_name]
    regexp {^clkbuf_leaf_\d+_(.+)$} $leaf_name -> tree
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm getInst] eq $leaf || ![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / (2.0 * [$block getDbUnitsPerMicron])}] [expr {([$box yMin] + [$box yMax]) / (2.0 * [$block getDbUnitsPerMicron])}]]
      set here [expr {abs([lindex $point 0] - [lindex $leaf_point 0]) + abs([lindex $point 1] - [lindex $leaf_point 1])}]
      set slew [get_property [iterm_pin $iterm] slew_max]
      if {$here <= 25 || $slew <= 60} {
        continue
      }
      set best {}
      set best_distance $here
      dict for {other other_point} $leaf_points {
        if {$other eq $leaf_name || ![string match clkbuf_leaf_*_$tree $other]} {
          continue
        }
        set there [expr {abs([lindex $point 0] - [lindex $other_point 0]) + abs([lindex $point 1] - [lindex $other_point 1])}]
        if {$there < $best_distance} {
          set best $other
          set best_distance $there
        }
      }
      if {$best eq {} || $best_distance > $here / 2.0} {
        # No leaf near enough: a clock buffer halfway along drives the register alone.
        set at [list [expr {([lindex $point 0] + [lindex $leaf_point 0]) / 2.0}] \
          [expr {([lindex $point 1] + [lindex $leaf_point 1]) / 2.0}]]
        lappend clock_buffers [list [iterm_pin $iterm] $at]
        puts [format "eco: %s/%s on %s (%.1f um, clock slew %.1f ps; nearest other leaf %.1f um) to get a buffer at %.1f %.1f um" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] $leaf_name $here $slew $best_distance {*}$at]
        continue
      }
      $iterm disconnect
      $iterm connect [[[$block findInst $best] findITerm Y] getNet]
      puts [format "eco: %s/%s from %s (%.1f um, clock slew %.1f ps) to %s (%.1f um)" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $leaf_name $here $slew $best $best_distance]
      incr moved_pins
    }
  }
  # The moves are made in the database, so the parasitics are estimated and read back before the buffers go in.
  if {$moved_pins > 0} {
    estimate_parasitics -placement
    read_spef $build/${to}_before.spef
  }
  foreach entry $clock_buffers {
    lassign $entry pin at
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list $pin] -location $at \
      -buffer_name eco_clock_$moved_pins -net_name eco_clock_net_$moved_pins
    incr moved_pins
  }
  puts "eco: $moved_pins clock pins moved to a nearer leaf or given a buffer of their own"

  # CLOCK BALANCE ON THE EXTRACTION
  # The tree stage balances the top's registers to the lanes' on placement estimates, and routing takes the top's tree,
  # about nine stages deep, further than the lanes' branch of three: on the short-reset fixes build the top's clk_core
  # leaves ended a median 87 ps after the lanes' registers, against 18 ps at the tree stage, and the clock report read
  # 190 ps of skew (runs/top_clock_after_route.rst). Here each clock is balanced again on the extraction, with the
  # clock nets laid again above on their estimates. The target of each clock is the lanes' mean register arrival, as
  # at the tree stage: the mean arrival at the lanes' pins plus the lane's own mean tree latency from its abstract.
  # 1. The lanes' pins: a lane pin driver whose pins read over 15 ps ahead of the latest lane pin driver of the same
  #    clock gets delay buffers in front, as many as the gap holds at 26 ps each, so that the lanes' registers agree.
  # 2. The root: while the median top leaf of a clock stands over 15 ps after its target, a root balance buffer comes
  #    out, if the time it takes is under twice what is left.
  # 3. The leaves, in two rounds: a leaf whose registers read over 15 ps after the target loses delay buffers in front
  #    of it on the same rule, and one over 15 ps ahead gets delay buffers at 26 ps each (at most four).
  # The hold round below repairs any hold this costs, and the setup repair below follows it.
  set lane_build [file join [file dirname $build] aeq_lane]
  set balanced_clocks {clk_core clk_div2 clk_div4 clk_ring}
  set delay_buffer BUFx4_ASAP7_75t_L
  set balance_band 15.0
  set delay_step 26.0
  proc lane_tree_latency {clock} {
    global lane_build
    set file [open $lane_build/aeq_lane_ss.latency]
    set lines [split [string trim [read $file]] \n]
    close $file
    foreach line $lines {
      if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
        error "eco: lane latency line not understood: $line"
      }
      if {[lindex $line 0] eq $clock} {
        return [lindex $line 1]
      }
    }
    error "eco: no tree latency for $clock in the lane's latency file"
  }
  proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      error "eco: no late arrival at [get_full_name $pin]"
    }
    return $value
  }
  # The lanes' clock pins by the clock that enters at them.
  proc lane_pins {pin_name} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "aeq_lane"} {
        lappend pins [get_pins [$inst getName]/$pin_name]
      }
    }
    if {[llength $pins] == 0} {
      error "eco: no lane pins $pin_name"
    }
    return $pins
  }
  proc balance_target {clock} {
    set pins [lane_pins [expr {$clock eq "clk_ring" ? "clk_ring" : "clk_core"}]]
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [late_arrival $pin]}]
    }
    return [expr {$total / [llength $pins] + [lane_tree_latency $clock]}]
  }
  # The top's leaves: clock buffers that drive registers or SRAM clock pins and no other clock cell, by clock, with
  # the mean late arrival at their registers.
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
      set total 0.0
      foreach pin $registers {
        set total [expr {$total + [late_arrival $pin]}]
      }
      dict lappend leaves [lindex $clocks 0] [list $inst [expr {$total / [llength $registers]}]]
    }
    return $leaves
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
  # The one load of a buffer in a chain, and the time that the buffer with its output wire takes.
  proc chain_load {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} {
      error "eco: [$inst getName] is not a buffer in a chain"
    }
    return [lindex $loads 0]
  }
  proc chain_delay {inst} {
    expr {[late_arrival [iterm_pin [chain_load $inst]]] - [late_arrival [get_pins [$inst getName]/A]]}
  }
  # A buffer in a chain comes out: its load takes its input net.
  proc remove_chain_buffer {inst} {
    set load [chain_load $inst]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    $load disconnect
    $load connect $input_net
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  # The delay buffers in front of a leaf, nearest the tree first.
  proc leaf_padding {inst} {
    set chain {}
    while 1 {
      set driver {}
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {} || ![string match clock_leaf_delay* [$driver getName]]
          || [llength [[[$driver findITerm Y] getNet] getITerms]] != 2} {
        return $chain
      }
      set chain [linsert $chain 0 $driver]
      set inst $driver
    }
  }
  # Takes out buffers of a chain, in order, while each takes under twice the excess left; returns the count.
  proc trim_chain {chain excess} {
    set removed 0
    foreach inst $chain {
      if {$excess <= $::balance_band} {
        break
      }
      set delay [chain_delay $inst]
      if {$delay >= 2 * $excess} {
        break
      }
      remove_chain_buffer $inst
      set excess [expr {$excess - $delay}]
      incr removed
    }
    return $removed
  }
  proc add_delay_buffers {inst count name} {
    global delay_buffer block
    set units [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [list [$inst getName]/A] -buffer_cell $delay_buffer \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units) + 1.0}]] \
        -buffer_name $name -net_name ${name}_net
    }
  }
  proc report_balance {step} {
    global balanced_clocks
    set leaves [clock_leaves]
    foreach clock $balanced_clocks {
      if {![dict exists $leaves $clock]} {
        continue
      }
      set target [balance_target $clock]
      set offsets [lmap entry [dict get $leaves $clock] {expr {[lindex $entry 1] - $target}}]
      puts [format "eco: clock balance %s, %s: target %.1f ps, %d leaves from %+.1f to %+.1f ps, median %+.1f" $step \
        $clock $target [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [median $offsets]]
    }
  }
  report_balance before

  # 1. The lanes' pins.
  set lane_delays 0
  foreach pin_name {clk_core clk_ring} {
    set groups [dict create]
    foreach pin [lane_pins $pin_name] {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        error "eco: the lane pin [get_full_name $pin] has [llength $driver] drivers"
      }
      dict lappend groups [get_full_name [get_cells -of_objects $driver]] [late_arrival $pin]
    }
    set means [dict map {driver arrivals} $groups {mean_of $arrivals}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {driver arrival} $means {
      set count [expr {min(4, int(round(($latest - $arrival) / $delay_step)))}]
      if {$latest - $arrival <= $balance_band || $count == 0} {
        continue
      }
      add_delay_buffers [sta::sta_to_db_inst [get_cells $driver]] $count lane_clock_delay
      puts [format "eco: lane pins of %s on %s %.1f ps ahead of the latest, %d delay buffers" $pin_name $driver \
        [expr {$latest - $arrival}] $count]
      incr lane_delays $count
    }
  }
  if {$lane_delays > 0} {
    reload_parasitics
  }

  # 2. The roots.
  set leaves [clock_leaves]
  set root_removed 0
  foreach clock $balanced_clocks {
    if {![dict exists $leaves $clock]} {
      continue
    }
    set excess [expr {[median [lmap entry [dict get $leaves $clock] {lindex $entry 1}]] - [balance_target $clock]}]
    set chain {}
    foreach inst [$block getInsts] {
      if {[string match ${clock}_balance* [$inst getName]]} {
        lappend chain $inst
      }
    }
    set removed [trim_chain $chain $excess]
    puts [format "eco: %s median leaf %+.1f ps from its target, %d of %d root balance buffers taken out" $clock $excess \
      $removed [llength $chain]]
    incr root_removed $removed
  }
  if {$root_removed > 0} {
    reload_parasitics
  }

  # 3. The leaves. Buffers come out in the database and go in through the resizer, which stops on parasitics left
  # inconsistent by a database change (EST-0104), so the parasitics are read again between the two.
  for {set round 1} {$round <= 2} {incr round} {
    set leaves [clock_leaves]
    set trimmed 0
    set padded 0
    set left 0
    set early {}
    dict for {clock entries} $leaves {
      set target [balance_target $clock]
      foreach entry $entries {
        lassign $entry inst arrival
        set excess [expr {$arrival - $target}]
        if {$excess > $balance_band} {
          set removed [trim_chain [leaf_padding $inst] $excess]
          incr trimmed $removed
          if {$removed == 0} {
            incr left
          }
        } elseif {$excess < -$balance_band} {
          set count [expr {min(4, int(round(-$excess / $delay_step)))}]
          if {$count > 0} {
            lappend early [list $inst $count]
          }
        }
      }
    }
    if {$trimmed > 0} {
      reload_parasitics
    }
    foreach entry $early {
      lassign $entry inst count
      add_delay_buffers $inst $count clock_leaf_delay
      incr padded $count
    }
    puts "eco: clock balance round $round, $trimmed delay buffers taken out, $padded put in, $left late leaves with none to take out"
    if {$trimmed + $padded == 0} {
      break
    }
    if {$padded > 0} {
      reload_parasitics
    }
  }
  report_balance after

  # ELECTRICAL: DRIVERS SIZED UP
  # Nets that pass on placement estimates miss the slew limit once extracted: sign-off read 195 slew misses at SS on
  # the rebuild, the worst 443 ps against 320 at the pins of an x1 cell's net. A repair_design here once buffered long
  # nets on placement estimates that extracted at up to three times their capacitance (record "ECO restart"), so the
  # drivers of pins over 90% of the slew limit or over the capacitance limit are only sized up, within their family
  # and flavor, on the extraction, in up to two rounds. No net is added, and the hold round routes the sized cells'
  # nets. test_mode's constant is lifted, since sign-off times its net.
  set_max_transition [expr {0.9 * 320}] [current_design]
  unset_case_analysis [get_ports test_mode]
  set sized_drivers 0
  for {set round 1} {$round <= 2} {incr round} {
    set drivers [electrical_drivers]
    set sized_round 0
    foreach inst $drivers {
      set larger [larger_master [[$inst getMaster] getName]]
      if {$larger ne {}} {
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr sized_round
      }
    }
    puts [format "eco: electrical round %d, %d drivers short of the limits, %d sized up" $round [llength $drivers] $sized_round]
    incr sized_drivers $sized_round
    if {$sized_round == 0} {
      break
    }
    estimate_parasitics -placement
    read_spef $build/${to}_before.spef
  }
  puts [format "electrical: eco %s, drivers sized, %d slew, %d capacitance misses over 90%% of the library limits" $corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  # ELECTRICAL: BUFFERS
  # The 81 slew misses that the sizing left on the branch rebuild (its ECO counted 81 here and sign-off 81 at SS) sat
  # behind 20 drivers: cells at the top of their family (XOR2x2, AOI21x1, OAI21x1, AO21x2) on 34 to 97 um, long-wire
  # repeaters (BUFx24) whose own slew was 19 to 24 ps and whose wire of about 100 um brought 340 ps at its far end, a
  # BUFx8 with 39 loads over 64 um, and the clk_ring port, whose driver drives a 162 um net to two buffers. Each such
  # net gets one BUFx12f. A cell driver within 60 um of its far pins gets it at its own output, driving every load; a
  # buffer, a port, a lane or a longer net gets it halfway between the driver and the pins over the limit, driving the loads
  # nearer to it than to the driver, so that each half carries at most about half the wire. The new nets are
  # estimated from placement; each is at most half of a net that extracted within 30% of the limit's double.
  proc electrical_nets {} {
    global block
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq {}} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {$pin ne {}} {
        set net [get_nets -of_objects $pin]
      } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
          error "eco: no pin or port for the electrical miss at $name"
        }
        set net [get_nets [[$bterm getNet] getName]]
      }
      dict set nets [get_full_name $net] net $net
      if {$pin ne {} && [get_property $pin direction] eq "input"} {
        dict lappend nets [get_full_name $net] loads $pin
      }
    }
    return $nets
  }
  proc pin_point {pin} {
    global block
    set units [$block getDbUnitsPerMicron]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [get_property $pin lib_pin_name]
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      # A block's bus pins are escaped in the database.
      foreach candidate [$inst getITerms] {
        if {[string map {\\ {}} [[$candidate getMTerm] getName]] eq $name} {
          set iterm $candidate
        }
      }
    }
    if {$iterm eq "NULL"} {
      error "eco: no database pin for [get_full_name $pin]"
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  proc port_point {bterm} {
    global block
    set units [$block getDbUnitsPerMicron]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  set buffered 0
  dict for {name entry} [electrical_nets] {
    set net [dict get $entry net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set ports {}
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
      set db_net [$block findNet $pattern]
      if {$db_net ne "NULL"} {
        foreach bterm [$db_net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            lappend ports $bterm
          }
        }
        break
      }
    }
    if {$db_net eq "NULL"} {
      error "eco: no database net for $name"
    }
    set sinks [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $drivers] + [llength $ports] != 1 || [llength $sinks] == 0} {
      puts "eco: $name left, [llength $drivers] drivers, [llength $ports] ports, [llength $sinks] loads"
      continue
    }
    if {[llength $drivers] == 1} {
      set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
      set master [[$driver_inst getMaster] getName]
      # A lane's output takes its buffer halfway, as a port's does: the short-reset fixes build left grad_data[660],
      # driven by lane 2 across the die, with 0.334 ns of slew at SS.
      set far_driver [expr {[[$driver_inst getMaster] isBlock]}]
      set from [pin_point $drivers]
    } else {
      set master port
      set far_driver 1
      set from [port_point [lindex $ports 0]]
    }
    set loads [expr {[dict exists $entry loads] ? [dict get $entry loads] : $sinks}]
    set far 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $loads {
      set point [pin_point $pin]
      set far [expr {max($far, [eco_distance $from $point])}]
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    if {!$far_driver && ![string match BUF* $master] && $far <= 60} {
      set at $from
      set moved $sinks
      set mode "at the driver"
    } else {
      set at [list [expr {([lindex $from 0] + $sum_x / [llength $loads]) / 2.0}] \
        [expr {([lindex $from 1] + $sum_y / [llength $loads]) / 2.0}]]
      set moved $loads
      foreach pin $sinks {
        if {[eco_distance $at [pin_point $pin]] < [eco_distance $from [pin_point $pin]]} {
          lappend moved $pin
        }
      }
      set moved [lsort -unique $moved]
      set mode "halfway"
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $moved -location $at \
      -buffer_name eco_electrical_$buffered -net_name eco_electrical_net_$buffered
    puts [format "eco: %s (%s, %d loads, far pin %.1f um) buffered %s at %.1f %.1f um for %d loads" $name $master \
      [llength $sinks] $far $mode {*}$at [llength $moved]]
    incr buffered
  }
  puts [format "electrical: eco %s, %d nets buffered, %d slew, %d capacitance misses over 90%% of the library limits" \
    $corner $buffered [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_max_transition 1000 [current_design]
  puts [format "electrical: eco %s, %d slew, %d capacitance misses at the library limits" $corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports test_mode]

  # Buffer removal stays off, as in the route stage's repair, so the repeaters that cut long wires stay.
  repair_timing -setup -setup_margin 5 -skip_buffer_removal
} else {
  # ELECTRICAL AT FF
  # The setup round checks the limits at SS, where the fast corner's lower capacitance limits are not seen: the
  # short-reset fixes build's sign-off read 23.14 fF at FF on _060660_/Y against 23.04. Drivers over a limit at FF are
  # sized up as in the setup round, once, before the hold repair.
  unset_case_analysis [get_ports test_mode]
  set drivers [electrical_drivers]
  set sized_round 0
  foreach inst $drivers {
    set larger [larger_master [[$inst getMaster] getName]]
    if {$larger ne {}} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr sized_round
    }
  }
  if {$sized_round > 0} {
    reload_parasitics
  }
  puts [format "electrical: eco %s, %d drivers over the library limits, %d sized up, %d slew, %d capacitance misses" \
    $corner [llength $drivers] $sized_round [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -hold -hold_margin 10
}
rename design_is_routed {}
rename design_is_routed_db design_is_routed

# Unchanged cells are locked during legalization, so that only new, resized and moved cells move. A cell moved by
# location alone (the hub feed above) was locked while only the master was compared, and the final stage stopped on
# it (DPL-0033, site alignment).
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
report_slack "eco $corner, repaired on estimates" $corner

# CHANGED NETS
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
# A round without detailed routing leaves its changed nets without wires, so the next round routes them as changed too.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1
      && ![dict exists $changed_nets [$net getName]]} {
    dict set changed_nets [$net getName] $net
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires from an earlier round"
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 30
puts [format "eco: %d nets routed again, repair and global route %d s" [dict size $changed_nets] [expr {[clock seconds] - $start}]]

# DETAILED ROUTE
# The router passes over the whole die again, however few nets have changed, so on the top this takes at least
# the time and memory of the route stage's own detailed route. A round may therefore leave it to the next
# (ECO_DETAILED_ROUTE=0): its changed nets keep their global routes, and the next round's extraction sees them unrouted.
if {[info exists ::env(ECO_DETAILED_ROUTE)] && !$::env(ECO_DETAILED_ROUTE)} {
  write_db $build/$to.odb
  puts "eco: detailed route left to the next round"
} else {
  # A fresh session's detailed route takes every net's guide and routes it again over its old wires: on the top that
  # gave 3.7 million violations in the first pass and a crash. Every signal wire is destroyed first and the guides
  # are kept, so the router routes the whole die once from them.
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
  puts [format "eco: detailed route %d s, %d DRC markers" [expr {[clock seconds] - $start}] $markers]
  set antenna_nets [check_antennas -report_file $build/reports/${to}_antenna.rpt]
  puts "eco: $antenna_nets nets over the antenna rules"
  write_db $build/$to.odb

  # EXTRACTED TIMING AFTER
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/${to}_after.spef
  read_spef $build/${to}_after.spef
  report_slack "eco $corner, after" $corner
}
