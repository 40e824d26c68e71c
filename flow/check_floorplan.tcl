set build $::env(LEVEL_BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc edge_of {box} {
  global block
  set die [$block getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc check_sides {rules} {
  global block
  set wrong {}
  set unplanned {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set planned ""
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} {
        set planned $edge
        break
      }
    }
    if {$planned eq ""} {
      lappend unplanned $name
      continue
    }
    set actual [edge_of [$bterm getBBox]]
    if {$actual ne $planned} {
      lappend wrong "$name on $actual, planned $planned"
    }
  }
  if {[llength $unplanned] > 0} {
    fail "pins without a planned side: [lrange $unplanned 0 9]"
  }
  if {[llength $wrong] > 0} {
    fail "pins on the wrong side ([llength $wrong]): [lrange $wrong 0 9]"
  } else {
    pass "signal pins on their planned sides"
  }
}

# Highest metal used by pins, supply straps and signal wires.
proc check_top_layer {limit} {
  global block tech
  set allowed [[$tech findLayer $limit] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $allowed} {
          lappend above "pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $allowed} {
          lappend above "strap of [$net getName] on [$layer getName]"
        }
      }
    }
  }
  if {[llength $above] > 0} {
    fail "metal above $limit: [lrange [lsort -unique $above] 0 9]"
  } else {
    pass "pins and supply straps stay on $limit and below"
  }
}

proc check_orientations {} {
  global block
  set count 0
  set turned 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      fail "[$inst getName] stands [$inst getOrient], not upright"
      incr turned
    }
  }
  if {$turned == 0} {
    pass "$count macros upright"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN to scan_out[i], holds one clock family and at most 1,000 flops.
# Port and repair buffers may sit on any link, so a link is followed through buffers and inverters.
proc scan_successor {net port_name} {
  set nets [list $net]
  set reaches_port 0
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
        # A scan lock-up latch passes the chain on from D to Q.
        if {[string match DLL* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          lappend next_nets [[$inst findITerm Q] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
          set reaches_port 1
        }
      }
    }
    set nets $next_nets
  }
  if {$reaches_port} {
    return [list port $port_name]
  }
  return {}
}

# The source of a net behind buffers and inverters: "port", a flop, or "" for logic.
proc net_source {net} {
  if {[llength [$net getBTerms]] > 0} {
    return port
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock]} {
      continue
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return [net_source [[$driver findITerm A] getNet]]
    }
  }
  return ""
}

# A flop whose D comes from a port or from a flop of the other clock family, through buffers and inverters at most,
# may be a synchronizer's first stage.
proc may_be_first_stage {inst ring_net} {
  set family [expr {[[$inst findITerm CLK] getNet] eq $ring_net}]
  set source [net_source [[$inst findITerm D] getNet]]
  if {$source eq "port"} {
    return 1
  }
  if {$source ne ""} {
    return [expr {([[$source findITerm CLK] getNet] eq $ring_net) != $family}]
  }
  return 0
}

proc check_chains {} {
  global block
  set ring_net [[$block findBTerm clk_ring] getNet]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set covered 0
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![regexp {^scan_in\[([0-9]+)\]$} $bterm -> index]} {
      continue
    }
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    set families {}
    set end ""
    set last ""
    while {$net ne "NULL" && $length <= 100000} {
      lassign [scan_successor $net "scan_out\[$index\]"] kind object
      if {$kind ne "flop"} {
        set end $object
        break
      }
      incr length
      set last $object
      set clock_net [[$object findITerm CLK] getNet]
      lappend families [expr {$clock_net eq $ring_net ? "ring" : "core"}]
      set net [[$object findITerm QN] getNet]
    }
    if {$length == 0} {
      continue
    }
    if {$end eq ""} {
      fail "chain $index: $length flops, but it does not reach scan_out\[$index\]"
    }
    if {$length > 1000} {
      fail "chain $index: $length flops, over 1,000"
    }
    if {[llength [lsort -unique $families]] > 1} {
      fail "chain $index mixes clock families"
    }
    if {[may_be_first_stage $last $ring_net]} {
      fail "chain $index ends on [$last getName], which may be a synchronizer's first stage"
    }
    incr covered $length
  }
  if {$scan_flops == 0} {
    pass "no scan flops yet"
  } elseif {$covered == 0} {
    pass "$scan_flops scan flops, chains not stitched yet"
  } elseif {$covered != $scan_flops} {
    fail "chains hold $covered of $scan_flops scan flops"
  } else {
    pass "chains hold all $scan_flops scan flops"
  }
}

if {$design eq "aeq_lane"} {
  # UTILIZATION
  # The core was sized for the final cell area at 58%: the synthesized area times the growth the floorplan allows for.
  set property [odb::dbDoubleProperty_find $block planned_cell_area_um2]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  if {$property eq "NULL"} {
    fail "the database does not record the planned cell area"
  } else {
    set planned [expr {100 * [$property getValue] / $core_area}]
    if {abs($planned - 58.0) > 1.0} {
      fail [format "core holds the planned final cells at %.1f%%, not 58%%" $planned]
    } else {
      pass [format "core holds the planned final cells at %.1f%%" $planned]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  puts [format "note placed utilization %.1f%%, with scan, taps and repair buffers" [expr {100 * $cell_area / $core_area}]]

  # OUTLINE
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 1.13) > 0.05} {
    fail [format "aspect %.3f, planned 1.13" $aspect]
  } else {
    pass [format "aspect %.3f" $aspect]
  }

  # PINS
  check_sides {
    sym_* north
    ring_in_* west
    ring_out_* east
    smp_* south tap_data* south mtx_data* south grad_data* south npca_* south cap_* south
    lane_id* south clk_* south div_phase* south rst_* south scan_* south test_mode south
  }
  check_top_layer M6
  check_chains
} else {
  set die [$block getDieArea]
  set lanes {}
  set srams {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "aeq_lane"} {
      lappend lanes $inst
    } elseif {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]

  # MACROS
  check_orientations
  if {[llength $lanes] != 4} {
    fail "[llength $lanes] lanes, planned 4"
  }
  foreach lane $lanes {
    if {[$lane getOrient] ne "R0"} {
      fail "[$lane getName] stands [$lane getOrient], planned R0"
    }
  }

  # CHANNELS AND MARGINS
  # Tolerance of 0.2 um for the 0.192 um placement grid.
  set gaps {}
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set gap [microns [expr {[[[lindex $lanes $index] getBBox] xMin] - [[[lindex $lanes $index-1] getBBox] xMax]}]]
    lappend gaps [format %.3f $gap]
    if {$gap > 12.0 || $gap < 5.8} {
      fail "channel of $gap um beside [[lindex $lanes $index] getName], planned 6 to 12"
    }
  }
  pass "lane channels $gaps um"
  set west [microns [expr {[[[lindex $lanes 0] getBBox] xMin] - [$die xMin]}]]
  set east_edge [$die xMax]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$box xMin] >= [[[lindex $lanes end] getBBox] xMax] && [$box yMax] > [[[lindex $lanes end] getBBox] yMin]} {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  set east [microns [expr {$east_edge - [[[lindex $lanes end] getBBox] xMax]}]]
  set north [microns [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]}]]
  foreach {side value least} [list west $west 6.0 east $east 6.0 north $north 4.0] {
    if {$value < $least - 0.2} {
      fail "lane row margin $side $value um, planned $least"
    } else {
      pass "lane row margin $side $value um"
    }
  }

  # KEEP-OUTS
  # Each SRAM needs a hard blockage over itself and a 4 um halo, clipped at the core edge, with no cell inside.
  set core [$block getCoreArea]
  set uncovered 0
  foreach sram $srams {
    set box [$sram getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft]} {
        continue
      }
      if {[$area xMin] <= max([$core xMin], [$box xMin] - 4000) && [$area yMin] <= max([$core yMin], [$box yMin] - 4000)
          && [$area xMax] >= min([$core xMax], [$box xMax] + 4000) && [$area yMax] >= min([$core yMax], [$box yMax] + 4000)} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "[$sram getName] has no 4 um keep-out"
      incr uncovered
    }
  }
  set intruders {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
        lappend intruders [$inst getName]
      }
    }
  }
  if {[llength $intruders] > 0} {
    fail "cells inside SRAM keep-outs: [lrange $intruders 0 9]"
  } elseif {$uncovered == 0} {
    pass "[llength $srams] SRAMs with clear 4 um keep-outs"
  }

  # PINS
  check_sides {
    sym_* north
    smp_* south clk_core south
    scan_* west test_mode west rst_* west clk_ring west ring_* west
  }
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(smp|sym)_data\[([0-9]+)\]$} [$bterm getName] -> kind bit]} {
      continue
    }
    set lane [lindex $lanes [expr {$bit / ($kind eq "smp" ? 48 : 32)}]]
    set box [$bterm getBBox]
    if {[$box xMin] < [[$lane getBBox] xMin] || [$box xMax] > [[$lane getBBox] xMax]} {
      lappend misplaced [$bterm getName]
    }
  }
  if {[llength $misplaced] > 0} {
    fail "sample or symbol pins outside their lane's span: [lrange $misplaced 0 9]"
  } else {
    pass "sample and symbol pins within their lanes' spans"
  }
  set clock_x [microns [[[$block findBTerm clk_core] getBBox] xMin]]
  if {$clock_x > [microns [[[lindex $lanes 0] getBBox] xMax]]} {
    fail "clk_core at $clock_x um, not at the west end of the south edge"
  }
  check_top_layer M7
  check_chains
}

if {$failures > 0} {
  puts "floorplan check: $failures failures in $design"
  exit 1
}
puts "floorplan check: $design passes"
