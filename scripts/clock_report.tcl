set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limits {clk_core 595 clk_div2 714 clk_div4 714}
set skew_limit 100
set balance_limit 30
set core_clocks {clk_core clk_div2 clk_div4}
set divided_clocks {clk_div2 clk_div4}
set required_clocks {clk_core clk_div2 clk_div4 clk_ring}

# Rising-edge latency at a clock pin, early (min) and late (max), in ps, for each clock that reaches it.
# A clock tag that does not read as expected is kept, so that it fails the report instead of dropping a clock.
set unparsed_tags {}
proc pin_latency {pin} {
  global unparsed_tags
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ \^\S+ (\S+) \^ \(clock prop\)} $tag -> clock]} {
        if {![string match "* (genclk) *" $tag]} {
          lappend unparsed_tags "[get_full_name $pin]: [lrange $tag 0 5]"
        }
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      } else {
        dict set found $clock $side [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
    }
    $paths finish
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# LEVELS
# The top's own logic and each lane instance, or the lane alone. A pin under a lane instance belongs to that lane.
set own_level [expr {$design eq "aeq_top" ? "top" : "lane"}]
set levels [concat $own_level $blocks]
set lane_levels [expr {$design eq "aeq_top" ? $blocks : $own_level}]
set root_names [dict create top hub lane lane]
foreach level $blocks {
  dict set root_names $level $level
}

proc level_of {name} {
  global blocks own_level
  set parts [split $name /]
  if {[llength $parts] > 2 && [lindex $parts 0] in $blocks} {
    return [lindex $parts 0]
  }
  return $own_level
}

# ROOT REGISTERS
# The hub's divider counter and block clock enable, and each lane's gate enables and clk_core gate enable, are clocked at
# their root with the gates' clock pins, because they set the gates' enables. They are the pins that the level's clk_core
# net reaches through buffers alone, short of a gate, and they are checked against the gates' clock pins and kept out of
# the clk_core domain. A level without gates has none.
set root_pins [dict create]
set gate_objects [dict create]
foreach level $levels {
  set name [expr {$level in $blocks ? "$level/clk_core" : "clk_core"}]
  set nets [get_nets -quiet $name]
  dict set root_pins $level {}
  dict set gate_objects $level {}
  if {[llength $nets] == 0} {
    problem "no net $name"
    continue
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {![[$pin instance] is_leaf] || [level_of [get_full_name $pin]] ne $level} {
        continue
      }
      set cell [get_name [[$pin instance] cell]]
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
      } elseif {[string match ICG* $cell]} {
        dict lappend gate_objects $level $pin
      } else {
        dict lappend root_pins $level [get_full_name $pin]
      }
    }
  }
  if {[llength [dict get $gate_objects $level]] == 0} {
    dict set root_pins $level {}
  }
}

# REGISTER LATENCIES
# The gates are the roots of the divided trees, not their sinks.
# Skew is taken on the midpoint of early and late arrival, so the 5% OCV derate does not count as skew.
# Arrivals are read from the timing graph directly, so timing is brought up to date first.
worst_slack -max
set latency [dict create]
set root_latency [dict create]
set root_objects [dict create]
foreach level $levels {
  dict set root_latency $level {}
  dict set root_objects $level {}
}
set unclocked {}
set mismatched {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_name [[$pin instance] cell]]]} {
    continue
  }
  set name [get_full_name $pin]
  set level [level_of $name]
  set arrival [pin_latency $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    lappend unclocked "$name (no clock)"
  }

  # A pin with one clock must read the same on its arrival property.
  set clock [lindex $clocks 0]
  if {[llength $clocks] == 1 && [dict exists $arrival $clock min] && [dict exists $arrival $clock max]} {
    if {abs([dict get $arrival $clock max] - [get_property $pin arrival_max_rise]) > 0.05 \
      || abs([dict get $arrival $clock min] - [get_property $pin arrival_min_rise]) > 0.05} {
      lappend mismatched $name
    }
  }

  foreach clock $clocks {
    if {![dict exists $arrival $clock min] || ![dict exists $arrival $clock max]} {
      lappend unclocked "$name ($clock)"
      continue
    }
    set early [dict get $arrival $clock min]
    set late [dict get $arrival $clock max]
    if {$name in [dict get $root_pins $level]} {
      if {$clock eq "clk_core"} {
        dict set root_latency $level $name [expr {($early + $late) / 2}]
        dict lappend root_objects $level $pin
      }
      continue
    }
    dict set latency $clock $name [list $early $late [expr {($early + $late) / 2}]]
  }
}

if {[llength $unclocked] > 0} {
  problem "[llength $unclocked] register clock pins without a propagated arrival: [lrange $unclocked 0 4]"
}
if {[llength $unparsed_tags] > 0} {
  problem "[llength $unparsed_tags] clock arrivals not understood: [lrange $unparsed_tags 0 2]"
}
if {[llength $mismatched] > 0} {
  problem "[llength $mismatched] clock pins whose arrival differs from their arrival property: [lrange $mismatched 0 4]"
}

# INSERTION AND SKEW BY DOMAIN
foreach clock $required_clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    problem "no clock $clock"
  } elseif {![dict exists $latency $clock]} {
    problem "$clock reaches no register"
  }
}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {![dict exists $latency $clock]} {
    continue
  }
  set pins [dict get $latency $clock]
  set early [lmap {pin times} $pins {lindex $times 0}]
  set late [lmap {pin times} $pins {lindex $times 1}]
  set middle [lmap {pin times} $pins {lindex $times 2}]
  set insertion [tcl::mathfunc::max {*}$late]
  set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
  set limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : ""}]
  set order [lsort -real -index 1 [lmap {pin times} $pins {list $pin [lindex $times 2]}]]
  puts [format "clock %s %s: %d registers, insertion %.1f / %.1f / %.1f ps (min early, mean, max late), limit %s, skew %.1f ps, limit %d" \
    $corner $clock [dict size $pins] [tcl::mathfunc::min {*}$early] [mean $middle] $insertion \
    [expr {$limit eq "" ? "none" : "$limit ps"}] $skew $skew_limit]
  puts [format "clock %s %s: earliest %s, latest %s, latest late arrival %s" $corner $clock [lindex $order 0 0] \
    [lindex $order end 0] [lindex [lsort -real -index 1 [lmap {pin times} $pins {list $pin [lindex $times 1]}]] end 0]]
  if {$limit ne "" && $insertion > $limit} {
    problem [format "%s insertion %.1f ps over %d ps" $clock $insertion $limit]
  }
  if {$skew > $skew_limit} {
    problem [format "%s skew %.1f ps over %d ps" $clock $skew $skew_limit]
  }
}

# INSERTION BY LEVEL
# The top's own registers, SRAMs included, and each lane's. Every level has registers on each core clock.
foreach level $levels {
  foreach clock $core_clocks {
    set worst ""
    set count 0
    if {[dict exists $latency $clock]} {
      dict for {pin times} [dict get $latency $clock] {
        if {[level_of $pin] ne $level} {
          continue
        }
        incr count
        if {$worst eq "" || [lindex $times 1] > [lindex $worst 1]} {
          set worst [list $pin [lindex $times 1]]
        }
      }
    }
    if {$count == 0} {
      problem "$clock reaches no register in $level"
      continue
    }
    set limit [dict get $insertion_limits $clock]
    puts [format "clock %s insertion %s %s: %d registers, latest late arrival %.1f ps, limit %d ps (%s)" \
      $corner $level $clock $count [lindex $worst 1] $limit [lindex $worst 0]]
    if {[lindex $worst 1] > $limit} {
      problem [format "%s insertion %.1f ps in %s over %d ps" $clock [lindex $worst 1] $level $limit]
    }
  }
}

# LANE PINS
# A lane's clk_core pin is read at the first cells on the lane's side of it, as the midpoint of early and late arrival
# and as the late arrival.
if {$design eq "aeq_top"} {
  foreach level $blocks {
    set middle {}
    set late {}
    set loads [get_pins -quiet -of_objects [get_nets -quiet $level/clk_core] -filter "direction == input"]
    foreach pin $loads {
      if {![[$pin instance] is_leaf]} {
        continue
      }
      set arrival [pin_latency $pin]
      if {[dict exists $arrival clk_core min] && [dict exists $arrival clk_core max]} {
        lappend middle [expr {([dict get $arrival clk_core min] + [dict get $arrival clk_core max]) / 2}]
        lappend late [dict get $arrival clk_core max]
      }
    }
    if {[llength $middle] == 0} {
      problem "no clk_core arrival at the pin of $level"
      continue
    }
    puts [format "clock %s lane %s pin: clk_core %.1f ps midpoint, %.1f ps late (first cells inside the lane: %d)" \
      $corner $level [mean $middle] [tcl::mathfunc::max {*}$late] [llength $middle]]
  }
}

# DIVIDED CLOCK SOURCES
# Each level makes its own divided clocks at gates on its clk_core net, so paths inside a level share their clock path
# up to those gates.
foreach clock $divided_clocks {
  set sources [expr {[llength [get_clocks -quiet $clock]] ? [get_property [get_clocks $clock] sources] : {}}]
  foreach level $levels {
    set gate_instances [lmap pin [dict get $gate_objects $level] {get_full_name [$pin instance]}]
    set found {}
    foreach source $sources {
      if {[level_of [get_full_name $source]] eq $level && [$source instance] ne "NULL" \
        && [get_full_name [$source instance]] in $gate_instances} {
        lappend found [get_full_name $source]
      }
    }
    if {[llength $found] != 1} {
      problem "$level makes $clock at [llength $found] gates on its clk_core net, not one"
      continue
    }
    puts "clock $corner source $level $clock: $found"
  }
}

# ROOT CHECKS
# Each root set stands apart from the clk_core domain. Its arrival is held to its gates' clock pins within the skew limit,
# and no register outside the root may take data from it: the tree is clocked some 200 to 400 ps later, so such a path
# fails hold by about that much. Scan inputs and ports are left out, as for the crossings.
foreach level $levels {
  set label [dict get $root_names $level]
  set gates [dict get $gate_objects $level]
  if {[llength $gates] == 0} {
    puts "clock $corner $label root: no gates on its clk_core net, so no root registers"
    continue
  }
  set gate_times {}
  foreach pin $gates {
    set arrival [pin_latency $pin]
    if {![dict exists $arrival clk_core min] || ![dict exists $arrival clk_core max]} {
      problem "gate clock pin [get_full_name $pin] without a clk_core arrival"
      continue
    }
    lappend gate_times [expr {([dict get $arrival clk_core min] + [dict get $arrival clk_core max]) / 2}]
  }
  set registers [dict get $root_latency $level]
  if {[dict size $registers] == 0} {
    problem "no register at the root of $label beside [llength $gates] gates"
    continue
  }
  if {[llength $gate_times] > 0} {
    set times [concat $gate_times [dict values $registers]]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "clock %s %s root: %d registers at %.1f to %.1f ps, %d gate clock pins at %.1f to %.1f ps, skew %.1f ps, limit %d (kept out of clk_core: they set the gates' enables and are clocked at the root with the gates' clock pins)" \
      $corner $label [dict size $registers] [tcl::mathfunc::min {*}[dict values $registers]] \
      [tcl::mathfunc::max {*}[dict values $registers]] [llength $gate_times] [tcl::mathfunc::min {*}$gate_times] \
      [tcl::mathfunc::max {*}$gate_times] $skew $skew_limit]
    puts "clock $corner $label root registers: [lsort [dict keys $registers]]"
    if {$skew > $skew_limit} {
      problem [format "%s root skew %.1f ps over %d ps" $label $skew $skew_limit]
    }
  }

  set objects [dict get $root_objects $level]
  set allowed [concat [lmap pin $objects {get_full_name [$pin instance]}] [lmap pin $gates {get_full_name [$pin instance]}]]
  set readers {}
  set paths [find_timing_paths -from $objects -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $paths {
    set endpoint [get_property $path_end endpoint]
    if {[get_name $endpoint] eq "SI" || [$endpoint is_top_level_port]} {
      continue
    }
    if {[get_full_name [$endpoint instance]] ni $allowed} {
      lappend readers [get_full_name $endpoint]
    }
  }
  puts "clock $corner $label root: [llength $paths] path endpoints from its registers"
  if {[llength $paths] == 0} {
    problem "no path from the root registers of $label, where the gates' enables must come from"
  } elseif {[llength $readers] > 0} {
    problem "[llength $readers] registers outside the root of $label take data from it: [lrange $readers 0 4]"
  } else {
    puts "clock $corner $label root: its registers feed only the gates and each other"
  }
}

# LANE BALANCE
# Each lane's divided trees must match its clk_core tree at the registers, compared by mean insertion.
foreach level $lane_levels {
  set means {}
  foreach clock $core_clocks {
    set middle {}
    if {[dict exists $latency $clock]} {
      dict for {pin times} [dict get $latency $clock] {
        if {[level_of $pin] eq $level} {
          lappend middle [lindex $times 2]
        }
      }
    }
    if {[llength $middle] > 0} {
      dict set means $clock [mean $middle]
    }
  }
  if {![dict exists $means clk_core]} {
    problem "no clk_core register in $level to balance against"
    continue
  }
  foreach clock $divided_clocks {
    if {![dict exists $means $clock]} {
      problem "no $clock register in $level to balance"
      continue
    }
    set offset [expr {[dict get $means $clock] - [dict get $means clk_core]}]
    puts [format "clock %s balance %s %s against clk_core: %+.1f ps, limit %d" $corner $level $clock $offset $balance_limit]
    if {abs($offset) > $balance_limit} {
      problem [format "%s mean insertion in %s %+.1f ps from clk_core" $clock $level $offset]
    }
  }
}

# CROSSINGS
# Every register pair that a path joins between two core clocks, found from the capture side.
# Scan links are left out: they carry data only in shift mode, where the three clocks are one, and hold timing covers them there.
set crossings 0
foreach launch $core_clocks {
  foreach capture $core_clocks {
    if {$launch eq $capture || ![dict exists $latency $launch] || ![dict exists $latency $capture]} {
      continue
    }
    set launch_pins [dict get $latency $launch]
    set capture_pins [dict get $latency $capture]
    set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    set endpoints 0
    set pairs 0
    set worst -1.0
    set worst_pair ""
    foreach path_end $path_ends {
      if {[get_name [get_property $path_end endpoint]] eq "SI"} {
        continue
      }
      set capture_pin [get_property $path_end endpoint_clock_pin]
      if {$capture_pin eq "NULL" || ![dict exists $capture_pins [get_full_name $capture_pin]]} {
        continue
      }
      set capture_pin [get_full_name $capture_pin]
      incr endpoints
      set capture_time [lindex [dict get $capture_pins $capture_pin] 2]
      foreach start [get_fanin -to [get_property $path_end endpoint] -startpoints_only -flat] {
        set launch_pin [get_full_name $start]
        if {![dict exists $launch_pins $launch_pin]} {
          continue
        }
        incr pairs
        set skew [expr {abs([lindex [dict get $launch_pins $launch_pin] 2] - $capture_time)}]
        if {$skew > $worst} {
          set worst $skew
          set worst_pair "$launch_pin to $capture_pin"
        }
      }
    }
    incr crossings $pairs
    if {$pairs == 0} {
      puts "clock $corner crossing $launch to $capture: no register pairs"
      continue
    }
    puts [format "clock %s crossing %s to %s: %d register endpoints, %d register pairs, worst skew %.1f ps, limit %d (%s)" \
      $corner $launch $capture $endpoints $pairs $worst $skew_limit $worst_pair]
    if {$worst > $skew_limit} {
      problem [format "%s to %s skew %.1f ps over %d ps" $launch $capture $worst $skew_limit]
    }
  }
}
if {$crossings == 0} {
  problem "no crossing between the core clocks found"
}

if {[llength $problems] > 0} {
  puts "clock report $corner FAIL"
  exit 1
}
puts "clock report $corner PASS"
