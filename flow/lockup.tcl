# LOCK-UP LATCHES
# The stitching (flow/stitch.tcl) ends a chain on the root registers (at the top the hub's divider counter and block
# clock enable, in a lane the gate enables), which take clk_core straight from the pin ahead of the tree, so that no
# tree flop follows them. The scan output port then follows a root register, and its budget counts from the tree. Each such chain is
# changed here: the root registers move ahead of the chain's last tree flop, behind a lock-up latch on the pin's clock
# that is open while the clock is low and so hands their data on half a cycle later, and the tree flop drives the scan
# output. Sourced after flow/stitch.tcl, whose procedures and clock nets it uses.

# The flop whose scan input is on a net, or "" at the end of a chain.
proc scan_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] > 1} {
    error "lockup: net [$net getName] drives [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

if {$root_clock_net ne ""} {
  foreach index [lsort -integer [concat {*}[dict values $chain_plan]]] {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set order {}
    set net [$scan_in getNet]
    while {[set next [scan_successor $net]] ne ""} {
      lappend order $next
      set net [output_net $next]
    }
    if {[$scan_out getNet] ne $net} {
      error "lockup: scan chain $index does not end on scan_out\[$index\]"
    }
    set root_flops [lmap inst $order {expr {[[$inst findITerm CLK] getNet] eq $root_clock_net ? $inst : [continue]}}]
    if {[llength $root_flops] == 0} {
      continue
    }
    set tree_flops [lrange $order 0 end-[llength $root_flops]]
    if {[lrange $order [llength $tree_flops] end] ne $root_flops} {
      error "lockup: scan chain $index has root registers before its end"
    }
    # The flop behind the latch drives the scan output, so it must not be a synchronizer's first stage.
    set candidates [lmap inst $tree_flops {expr {[may_be_first_stage $inst] ? [continue] : $inst}}]
    if {[llength $candidates] == 0} {
      error "lockup: scan chain $index has no tree flop to follow the lock-up latch"
    }
    set last_tree [lindex $candidates end]
    set tree_flops [lsearch -all -inline -not -exact $tree_flops $last_tree]

    set previous [$scan_in getNet]
    foreach inst [concat $tree_flops $root_flops] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$index"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $root_clock_net
    set latch_net [odb::dbNet_create $block "scan_lockup_${index}_q"]
    [$latch findITerm Q] connect $latch_net
    [$last_tree findITerm SI] connect $latch_net
    $scan_out disconnect
    $scan_out connect [output_net $last_tree]
    # The latch stands beside the last root register and joins the root cells, so that it is legalized with them and then
    # fixed.
    set box [[lindex $root_flops end] getBBox]
    $latch setOrient [[lindex $root_flops end] getOrient]
    $latch setLocation [$box xMax] [$box yMin]
    $latch setPlacementStatus PLACED
    lappend root_cells $latch
    puts "scan chain $index: [llength $root_flops] on the pin's clock, then [$latch getName] and [$last_tree getName] at the end"
  }
}
