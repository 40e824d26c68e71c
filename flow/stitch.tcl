# CLOCK FAMILIES
set ring_clock_net [[$block findBTerm clk_ring] getNet]
# Where clock gates hang on the clk_core pin's net, the flops beside them on that net are the hub's root registers.
set root_clock_net [[$block findBTerm clk_core] getNet]
if {[lsearch -glob [lmap iterm [$root_clock_net getITerms] {[[$iterm getInst] getMaster] getName}] ICG*] < 0} {
  set root_clock_net ""
}

proc clock_family {inst} {
  global ring_clock_net
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq $ring_clock_net} {
    return ring
  }
  return core
}

# The source of a net behind buffers and inverters: "port", a flop, or "" for logic.
proc net_source {net} {
  if {[llength [$net getBTerms]] > 0} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential] && [$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return [net_source [[$driver findITerm A] getNet]]
    }
  }
  return ""
}

# A flop whose D comes from a port or from a flop of the other family, through buffers and inverters at most, may be a
# synchronizer's first stage. Synthesis can leave an inverter in front of one, where a toggle is kept inverted.
proc may_be_first_stage {inst} {
  set source [net_source [[$inst findITerm D] getNet]]
  if {$source eq "port"} {
    return 1
  }
  if {$source ne ""} {
    return [expr {[clock_family $source] ne [clock_family $inst]}]
  }
  return 0
}

# A net that no longer has a load or a port goes, with every cell that drove only it, back to the tie cell.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY FAMILY
set flops [dict create core {} ring {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_family $inst] [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst]
  }
}

# CHAINS
# Each chain takes a vertical slice of its family, runs up the west half of the slice and back down the east half, so that it starts and ends near the south edge.
dict for {family indices} $chain_plan {
  set members [lsort -integer -index 0 [dict get $flops $family]]
  set chain_count [llength $indices]
  set total [llength $members]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set slice [lrange $members $first $last]
    set middle [lindex $slice [expr {[llength $slice] / 2}] 0]
    set up {}
    set down {}
    foreach member $slice {
      if {[lindex $member 0] < $middle} {
        lappend up $member
      } else {
        lappend down $member
      }
    }
    set order [lmap member [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]] {lindex $member 2}]

    if {[may_be_first_stage [lindex $order end]]} {
      for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
        if {![may_be_first_stage [lindex $order $position]]} {
          break
        }
      }
      set moved [lindex $order $position]
      set order [linsert [lreplace $order $position $position] end $moved]
    }

    # The divider counter and the block clock enable take clk_core straight from the pin at the hub, some 400 ps (SS)
    # ahead of the tree, so a link from one of them to a tree flop would fail hold by about that much. The chain ends on
    # them instead, and only the scan output port follows them.
    set root_flops [lmap inst $order {expr {[[$inst findITerm CLK] getNet] eq $root_clock_net ? $inst : [continue]}}]
    if {[llength $root_flops] > 0} {
      set order [concat [lmap inst $order {expr {$inst in $root_flops ? [continue] : $inst}}] $root_flops]
    }

    set index [lindex $indices $chain]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # The RTL ties the scan outputs low through a tie cell and a buffer, which go once the port moves to the chain.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
      remove_dead_drivers $old_net
    }
    $scan_out connect $previous
    puts "scan chain $index: $family, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]\
      ([llength $root_flops] on the pin's clock at the end)"
  }
}
