source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
set lane_build [file join [file dirname $build] aeq_lane]
read_db $build/placed.odb

# CORNER
# The tree and setup repair use the slow corner alone: with both corners loaded a generated clock's latency mixes them, and
# repair chased clk_div2 paths 335 ps short that met timing at each corner. Hold is repaired at FF in a stage of its own.
read_corner_views $build ss
read_sdc constraints/aeq_top_flow.sdc
source $platform_dir/setRC.tcl
# Clock wires run on M5, which has a third of the resistance that the platform assumes for clocks, and extract at about
# two thirds of M5's capacitance (0.115 fF/um, from the first routed lane).
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.115
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$tech getDbUnitsPerMicron]

# PORT NET
# Placement's repair buffered the long net from the clk_core pin to the hub and the lanes. Those buffers go, and the
# trunk below replaces them.
proc buffer_cone {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName] {*}[buffer_cone [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set port_buffers [buffer_cone [[$block findBTerm clk_core] getNet]]
if {[llength $port_buffers] > 0} {
  remove_buffers {*}$port_buffers
}
puts "cts: [llength $port_buffers] repair buffers removed from the clk_core pin's net"

# HUB
# The placement stage fixed the hub cells (the cells clocked straight from the clk_core pin) together in the strip.
set clock_port_net [[$block findBTerm clk_core] getNet]
set core [$block getCoreArea]
set gates {}
set hub_cells {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend hub_cells $inst
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set hub_x [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap inst $gates {lindex [$inst getLocation] 0}]] / double([llength $gates])}]]
set hub_y [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap inst $gates {lindex [$inst getLocation] 1}]] / double([llength $gates])}]]
puts [format "cts: hub at %.1f %.1f um" [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}]]

# TRUNK
# A chain of LVT BUFx12f from the clk_core pin at the southwest corner to the middle of the strip beside the hub, one
# buffer every 100 um. Its last net feeds the lanes' branches and the hub's own feed buffer, so no lane takes its clock
# through the hub.
# It rises along the west end to the hub's height and then runs east, west of the tap snapshot SRAM and then over the strip.
# The first buffer stands at the pin, since the port's driver is a BUFx2: with the first one 46 um away, that wire took
# 23 ps at SS. The last one stands at least 30 um short of the hub.
# Each insert_buffer goes between the net named and all of its loads, so the buffers go in from the pin toward the hub.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$core yMin] + 2 * $dbu}]
set trunk_length [expr {($hub_x - $pin_x) + ($hub_y - $pin_y)}]
set trunk_step [expr {100 * $dbu}]
set trunk_count [expr {max(1, int(ceil(double($trunk_length - 30 * $dbu) / $trunk_step)))}]
for {set index 1} {$index <= $trunk_count} {incr index} {
  set distance [expr {($index - 1) * $trunk_step}]
  set rise [expr {$hub_y - $pin_y}]
  if {$distance <= $rise} {
    set x $pin_x
    set y [expr {$pin_y + $distance}]
  } else {
    set x [expr {$pin_x + $distance - $rise}]
    set y $hub_y
  }
  insert_buffer -net [$clock_port_net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_trunk_buffer_$index -net_name clock_trunk_$index
}

# insert_buffer numbers the names it is given, so the trunk's nets are found by walking it from the pin.
set trunk_nets [list [[$block findBTerm clk_core] getNet]]
while {1} {
  set loads {}
  foreach iterm [[lindex $trunk_nets end] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match clock_trunk_buffer* [[lindex $loads 0] getName]]} {
    break
  }
  lappend trunk_nets [[[lindex $loads 0] findITerm Y] getNet]
}
puts "cts: trunk of [expr {[llength $trunk_nets] - 1}] buffers over [expr {$trunk_length / $dbu}] um"
detailed_placement

# MACRO CLOCK PINS
# The SRAMs leave the tree builder's macro tree and get a leaf of their own in their clock's register tree afterwards,
# so that they are clocked with the registers next to them.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_names} {
    set iterm [$inst findITerm clk]
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# LANE DISTRIBUTION
# clk_core and clk_ring reach the four lanes' pins through branches of their own: a buffer under each pair of lanes,
# which drives the two lanes' pins, and two side by side at the middle of the row, one for each pair. The tree builder
# would hang two lanes 100 um apart on one leaf, whose wire alone took 120 ps. A single middle buffer for both pairs
# left a 208 um net that routed over 402 um and took 127 ps at SS, so each pair has a net of its own. A buffer at each
# lane pin added 28 ps in front of the lane's own port buffer, so the pair buffers drive the pins. The clk_core branch
# starts on the trunk's last net.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $sram_names} {
    lappend lanes [list [lindex [$inst getLocation] 0] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
set lane_buffer BUFx12f_ASAP7_75t_L

proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc add_buffer {loads x y name} {
  global lane_buffer
  set buffer [insert_buffer -load_pins $loads -buffer_cell $lane_buffer -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $buffer]
}

set gate_nets [dict create]
foreach inst $gates {
  regexp {u_gate_([a-z0-9]+)} [$inst getName] -> kind
  dict set gate_nets $kind [[$inst findITerm GCLK] getNet]
}
set clock_roots [dict create clk_core [dict get $gate_nets core] clk_div2 [dict get $gate_nets div2] \
  clk_div4 [dict get $gate_nets div4] clk_ring [[$block findBTerm clk_ring] getNet]]
set lane_sources [dict create clk_core [lindex $trunk_nets end] clk_ring [[$block findBTerm clk_ring] getNet]]
set lane_roots [dict create]
dict for {pin_name root_net} $lane_sources {
  set lane_inputs {}
  foreach lane $lanes {
    lassign [pin_centre [$lane findITerm $pin_name]] x y
    lappend lane_inputs [list $x $y [$lane getName]/$pin_name]
  }
  set pair_inputs {}
  foreach {west east} $lane_inputs {
    set x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
    set y [expr {[lindex $west 1] - 4.0}]
    set name [add_buffer [list [lindex $west 2] [lindex $east 2]] $x $y lane_clock_${pin_name}_pair]
    lappend pair_inputs [list $x $y $name/A]
  }
  set x [expr {([lindex $pair_inputs 0 0] + [lindex $pair_inputs 1 0]) / 2}]
  set y [expr {[lindex $pair_inputs 0 1] - 2.0}]
  foreach side {west east} pair $pair_inputs {
    # A repeater halfway to the pair buffer. The side buffer's 104 um net alone ran along the lanes' south edge, where
    # the global router took it down to M2 to M4 and 45 um south: clk_core's west net took 40 ps more than the divided
    # clocks' nets at SS on the routed rebuild, and all three reached the pins 50 to 95 ps later than estimated here.
    lassign $pair pair_x pair_y pair_pin
    set middle [add_buffer [list $pair_pin] [expr {($x + $pair_x) / 2}] [expr {($y + $pair_y) / 2}] \
      lane_clock_${pin_name}_${side}_middle]
    dict lappend lane_roots $pin_name [add_buffer [list $middle/A] $x $y lane_clock_${pin_name}_$side]
  }
  puts [format "cts: %s reaches the lanes through %s at %.1f %.1f um" $pin_name [dict get $lane_roots $pin_name] $x $y]
}

# The clk_ring pin is on the west edge, far from the lanes' branch, so a chain of buffers one every 100 um joins them.
set ring_roots [dict get $lane_roots clk_ring]
lassign [pin_centre [lindex [[$block findBTerm clk_ring] getBPins] 0]] pin_x pin_y
lassign [pin_centre [[$block findInst [lindex $ring_roots 0]] findITerm A]] root_x root_y
set run [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set count [expr {int(ceil($run / 100.0)) - 1}]
set load [lmap name $ring_roots {string cat $name /A}]
for {set index $count} {$index >= 1} {incr index -1} {
  set fraction [expr {double($index) / ($count + 1)}]
  set name [add_buffer $load [expr {$pin_x + $fraction * ($root_x - $pin_x)}] [expr {$pin_y + $fraction * ($root_y - $pin_y)}] \
    lane_clock_clk_ring_feed]
  set load [list $name/A]
}
puts "cts: clk_ring feed of $count buffers over [format %.0f $run] um"

# HUB FEED
# The hub cells take the trunk's last net through one buffer at their centre, beside the lanes' branch.
# The timer's pin for a database pin. Names with brackets are escaped in the database and matched either way here.
proc iterm_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  foreach pattern [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  error "cts: no timer pin for $name"
}
set hub_pins [lmap inst $hub_cells {iterm_pin [$inst findITerm CLK]}]
set hub_feed_x [expr {[tcl::mathop::+ {*}[lmap inst $hub_cells {lindex [$inst getLocation] 0}]] / double([llength $hub_cells]) / $dbu}]
set hub_feed_y [expr {[tcl::mathop::+ {*}[lmap inst $hub_cells {lindex [$inst getLocation] 1}]] / double([llength $hub_cells]) / $dbu}]
insert_buffer -load_pins $hub_pins -buffer_cell BUFx12f_ASAP7_75t_L -location [list $hub_feed_x [expr {$hub_feed_y + 1.0}]] \
  -buffer_name clock_hub_feed -net_name clock_hub_feed_net
puts [format "cts: hub's %d cells fed from the trunk at %.1f %.1f um" [llength $hub_cells] $hub_feed_x $hub_feed_y]

# REGISTER TREES
# The tree builder skips a net that already carries a buffer, so the lanes' branches leave their roots while it grows
# a tree over each root's registers, and join the roots again afterwards.
set branch_inputs [dict create]
dict for {pin_name net} $clock_roots {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match lane_clock_* [[$iterm getInst] getName]]} {
      dict lappend branch_inputs $pin_name $iterm
      $iterm disconnect
    }
  }
}
set tree_nets [lmap net [dict values $clock_roots] {$net getName}]
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
# Double spacing at the minimum width, as in the lane: the kit forbids even multiples of the minimum width on M5 and M6,
# and global routing with double-width trunks stopped on GRT-0228 under the lanes' south pins.
create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064} -width {M5 0.024 M6 0.032}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The register tree's root is the one buffer on each root net outside the lanes' branch.
set register_roots [dict create]
# The tree builder replaces the root nets, so they are found again from their drivers.
proc root_net {pin_name} {
  global block gates
  if {$pin_name eq "clk_ring"} {
    return [[$block findBTerm clk_ring] getNet]
  }
  set kind [string map {clk_ ""} $pin_name]
  foreach inst $gates {
    if {[string match *u_gate_${kind}.* [$inst getName]]} {
      return [[$inst findITerm GCLK] getNet]
    }
  }
}
dict for {pin_name iterms} $branch_inputs {
  foreach iterm $iterms {
    $iterm connect [root_net $pin_name]
  }
}
foreach pin_name [dict keys $clock_roots] {
  foreach iterm [[root_net $pin_name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![string match lane_clock_* [$inst getName]]} {
      dict set register_roots $pin_name [$inst getName]
    }
  }
}
puts "cts: register tree roots [dict values $register_roots]"

# The register tree's root stands at its registers' centre, for clk_div2 some 100 um west of the hub, so each gate drives
# one buffer beside it that feeds its register tree, and the three gates see the same short load.
estimate_parasitics -placement
foreach inst $gates {
  regexp {u_gate_([a-z0-9]+)} [$inst getName] -> kind
  lassign [lmap value [$inst getLocation] {expr {$value / double($dbu)}}] x y
  insert_buffer -load_pins [list [dict get $register_roots clk_$kind]/A] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list $x [expr {$y + 1.0}]] -buffer_name clock_tree_feed_$kind -net_name clock_tree_feed_${kind}_net
}

# The lanes' branches, from the side buffers to the lanes' pins.
foreach inst [$block getInsts] {
  if {[regexp {^lane_clock_clk_[a-z0-9]+_(west|east|pair)} [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  }
}

# LEAVES
# Where a clock has few registers the tree builder clusters them coarsely: one clk_ring leaf spanned 423 um, and single
# registers hung on the tree's upper levels, a buffer early. Registers on a net that also drives tree buffers get a leaf
# buffer of their own, and a leaf whose registers spread over more than 60 um (width plus height) is split into sibling
# leaves fed from its driver's input. At 100 um, a clk_core leaf kept one capture register 62 um west of its other
# seven (83 um in all), and the routed rebuild read 100.1 ps of clock slew at TT on its pins, against 60.
set leaf_span_limit 60.0
proc tree_loads {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers $iterm
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

proc sink_span {sinks} {
  global dbu
  set xs [lmap iterm $sinks {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [pin_centre $iterm] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc sink_groups {sinks} {
  global leaf_span_limit
  lassign [sink_span $sinks] width height
  if {[llength $sinks] < 2 || $width + $height <= $leaf_span_limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_centre $a] $axis] < [lindex [pin_centre $b] $axis] ? -1 : 1}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] [sink_groups [lrange $sorted $half end]]]
}

proc group_centre {group} {
  set xs [lmap iterm $group {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $group {lindex [pin_centre $iterm] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc group_load_pins {group} {
  return [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

estimate_parasitics -placement
set tree_drivers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]
set own_leaves 0
foreach name $tree_drivers {
  set driver [$block findInst $name]
  set net [[$driver findITerm Y] getNet]
  lassign [tree_loads $net] sinks buffers
  if {[llength $sinks] == 0 || [llength $buffers] == 0} {
    continue
  }
  lassign [group_centre $sinks] x y
  insert_buffer -load_pins [group_load_pins $sinks] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name clock_leaf -net_name clock_leaf_net
  incr own_leaves
}
puts "cts: $own_leaves registers' groups moved from upper tree levels to leaves of their own"

set split_leaves 0
set sibling_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match clock_leaf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  lassign [tree_loads $net] sinks buffers
  if {[llength $sinks] < 2 || [llength $buffers] > 0} {
    continue
  }
  set groups [sink_groups $sinks]
  if {[llength $groups] < 2} {
    continue
  }
  incr split_leaves
  set input_net [[$inst findITerm A] getNet]
  lassign [lmap value [$inst getLocation] {expr {$value / double($dbu)}}] driver_x driver_y
  set nearest [lindex [lsort -real -index 0 [lmap group $groups {
    lassign [group_centre $group] x y
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $group
  }]] 0 1]
  foreach group $groups {
    if {$group eq $nearest} {
      continue
    }
    lassign [group_centre $group] x y
    set sibling [insert_buffer -load_pins [group_load_pins $group] -buffer_cell [[$inst getMaster] getName] \
      -location [list $x $y] -buffer_name clock_sibling -net_name clock_sibling_net]
    set sibling_input [[$block findInst [get_full_name $sibling]] findITerm A]
    $sibling_input disconnect
    $sibling_input connect $input_net
    incr sibling_leaves
  }
}
puts "cts: $split_leaves leaves over $leaf_span_limit um split, $sibling_leaves sibling leaves added"

# Each SRAM clock pin (25 fF) gets a leaf buffer of its own beside it, fed from the same net as the leaf of its clock's
# tree that stands nearest. On a shared leaf, the capture SRAM at the east end took its clock 102 ps after the leaf's input.
proc leaf_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [regexp {^(lane_clock_|clock_leaf_sram)} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set below [leaf_drivers $output]
    if {[llength $below] == 0} {
      lappend drivers $inst
    } else {
      lappend drivers {*}$below
    }
  }
  return $drivers
}

foreach entry $sram_pins {
  lassign $entry iterm root_net
  set sram [$iterm getInst]
  lassign [pin_centre $iterm] pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach buffer [leaf_drivers $root_net] {
    lassign [lmap value [$buffer getLocation] {expr {$value / double($dbu)}}] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm A] getNet]
  insert_buffer -load_pins [list [$sram getName]/clk] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $pin_x $pin_y] \
    -buffer_name clock_leaf_sram -net_name clock_leaf_sram_net
  puts [format "cts: %s clock from a leaf of its own beside %s, %.1f um away" [$sram getName] [$best getName] $best_distance]
}

# A leaf driver stands at its registers' centre, and a tree buffer more than 100 um from its driver gets repeaters
# on its own input: the tree builder left one clk_ring leaf 400 um from its nine registers, with a clock slew of 760 ps.
set moved_drivers 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|clock_leaf|clock_sibling)} [$inst getName]]} {
    continue
  }
  lassign [tree_loads [[$inst findITerm Y] getNet]] sinks buffers
  if {[llength $sinks] == 0 || [llength $buffers] > 0} {
    continue
  }
  lassign [group_centre $sinks] x y
  lassign [lmap value [$inst getLocation] {expr {$value / double($dbu)}}] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 50} {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved_drivers
  }
}

estimate_parasitics -placement
set repeaters 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|clock_leaf|clock_sibling)} [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set parent ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq ""} {
    continue
  }
  lassign [lmap value [$parent getLocation] {expr {$value / double($dbu)}}] from_x from_y
  lassign [lmap value [$inst getLocation] {expr {$value / double($dbu)}}] to_x to_y
  set run [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($run / 100.0)) - 1}]
  set load [$inst getName]/A
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set name [add_buffer [list $load] [expr {$from_x + $fraction * ($to_x - $from_x)}] \
      [expr {$from_y + $fraction * ($to_y - $from_y)}] clock_repeater]
    set load $name/A
    incr repeaters
  }
}
puts "cts: $moved_drivers leaf drivers moved to their registers, $repeaters repeaters on long tree branches"

# Port budgets count from the mean clock arrival, which the constraints measure again once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/aeq_top_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set delay_buffer BUFx4_ASAP7_75t_L

# LEAF BALANCE
# The tree builder balances its own sinks, but the leaves added after it (split leaves, repeaters, the SRAMs' own leaves)
# spread each tree again: in the first trial the capture SRAMs at the east end came 70 ps after the earliest clk_core
# leaf. Every leaf more than 20 ps ahead of the latest leaf of its clock gets delay buffers in front of it, each worth
# about 26 ps at SS, so that the balance below moves a tree of narrow spread.
proc leaf_times {} {
  global block
  estimate_parasitics -placement
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_leaf|clock_sibling)} [$inst getName]]} {
      continue
    }
    lassign [tree_loads [[$inst findITerm Y] getNet]] sinks buffers
    if {[llength $sinks] == 0 || [llength $buffers] > 0} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    dict lappend found [get_name [lindex [get_property $pin clocks] 0]] [list [$inst getName] [get_property $pin arrival_max_rise]]
  }
  return $found
}

set leaf_step 26.0
dict for {clock leaves} [leaf_times] {
  set times [lmap entry $leaves {lindex $entry 1}]
  set latest [tcl::mathfunc::max {*}$times]
  set first_spread [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  set padded 0
  set added 0
  foreach entry $leaves {
    lassign $entry name time
    set count [expr {int(floor(($latest - $time) / $leaf_step + 0.3))}]
    if {$latest - $time <= 20 || $count == 0} {
      continue
    }
    lassign [lmap value [[$block findInst $name] getLocation] {expr {$value / double($dbu)}}] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [list $name/A] -buffer_cell $delay_buffer -location [list $x [expr {$y + 1.0}]] \
        -buffer_name clock_leaf_delay -net_name clock_leaf_delay_net
    }
    incr padded
    incr added $count
  }
  set times [lmap entry [dict get [leaf_times] $clock] {lindex $entry 1}]
  puts [format "cts: %s %d leaves spread over %.1f ps, %d of them with %d delay buffers, now over %.1f ps" $clock \
    [llength $leaves] $first_spread $padded $added [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# BALANCE
# The top's registers of each clock are balanced to the lanes' registers of that clock, whose latency is the arrival at
# the lane's pin of that clock (clk_core for the three core clocks, clk_ring for clk_ring) plus the lane's own gate and
# tree. Where the lanes are later, the top's tree gets delay buffers at its root until the means agree. The lanes are
# never delayed to meet a slow top tree, since their latency sets the insertion. The lane's abstract stage writes the
# mean arrival of its registers behind each clock at SS.
proc lane_tree_latency {pin_name} {
  global lane_build
  set file [open $lane_build/aeq_lane_ss.latency]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "lane latency line not understood: $line"
    }
    if {[lindex $line 0] eq $pin_name} {
      return [lindex $line 1]
    }
  }
  error "no tree latency for $pin_name in the lane's latency file"
}

proc lane_mean {clock} {
  global lanes
  # clk_ring has a pin of its own on each lane; clk_core, clk_div2 and clk_div4 all enter at the clk_core pin.
  set lane_pin [expr {$clock eq "clk_ring" ? "clk_ring" : "clk_core"}]
  set total 0.0
  foreach lane $lanes {
    set total [expr {$total + [get_property [get_pins [$lane getName]/$lane_pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $lanes] + [lane_tree_latency $clock]}]
}

# One delay buffer is put in and timed first, and the rest of the gap is then closed by as many as the last ones were worth,
# in at most four rounds.
proc clock_gap {pin_name} {
  estimate_parasitics -placement
  return [expr {[lane_mean $pin_name] - [mean_clock_arrival $pin_name ss]}]
}

proc add_delay {pin_name count} {
  global block dbu delay_buffer register_roots
  for {set index 0} {$index < $count} {incr index} {
    set root [$block findInst [dict get $register_roots $pin_name]]
    lassign [$root getLocation] x y
    insert_buffer -load_pins [list [$root getName]/A] -buffer_cell $delay_buffer \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
      -buffer_name ${pin_name}_balance -net_name ${pin_name}_balance_net
  }
}

foreach pin_name [dict keys $register_roots] {
  set gap [clock_gap $pin_name]
  set first_gap $gap
  set count 0
  if {$gap >= 15} {
    set added 1
    add_delay $pin_name 1
    set count 1
    for {set round 0} {$round < 4} {incr round} {
      set after [clock_gap $pin_name]
      set step [expr {($gap - $after) / $added}]
      set gap $after
      if {$gap < 15 || $step <= 0} {
        break
      }
      set added [expr {max(1, int(round($gap / $step)))}]
      add_delay $pin_name $added
      incr count $added
    }
    set gap [clock_gap $pin_name]
  }
  puts [format "cts: %s gap %.1f ps before, %.1f ps after %d balance buffers" $pin_name $first_gap $gap $count]
  if {$gap <= -15} {
    puts [format "cts: %s top registers %.1f ps later than the lanes, left so" $pin_name [expr {-$gap}]]
  }
}
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt
write_db $build/cts_tree.odb

# REPAIR
# Placement repaired under the functional constraints, which hold scan_en constant, so its net to 2,417 scan flops is
# buffered here, where the flow's constraints leave it free. Wire length and slew margin as in placement.
repair_design -max_wire_length 100 -slew_margin 30
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
file mkdir $build/reports
set report_file $build/reports/cts_timing.rpt
source flow/timing_report.tcl
write_db $build/cts.odb
