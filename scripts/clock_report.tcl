set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limits {clk_core 595 clk_div2 714 clk_div4 714}
set skew_limit 100
set balance_limit 30
set alignment_limit 20
set core_clocks {clk_core clk_div2 clk_div4}

# Rising-edge latency at a clock pin, early (min) and late (max), in ps, for each clock that reaches it.
proc pin_latency {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^\S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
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

# ROOT REGISTERS
# The divider counter and the block clock enable are clocked at the hub's root with the gates' clock pins, because they set
# the gates' enables. They are the pins that the clk_core pin's net reaches through buffers alone, short of a gate, and
# they are checked against the gates' clock pins and kept out of the clk_core domain. A level without gates has none.
set root_pins {}
set gate_pins {}
set gate_objects {}
set nets [list [get_nets clk_core]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_name [[$pin instance] cell]]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      lappend nets {*}[get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
    } elseif {[string match ICG* $cell]} {
      lappend gate_pins [get_full_name $pin]
      lappend gate_objects $pin
    } else {
      lappend root_pins [get_full_name $pin]
    }
  }
}
if {[llength $gate_pins] == 0} {
  set root_pins {}
}

# REGISTER LATENCIES
# The hub gates are the roots of the divided trees, not their sinks.
# Skew is taken on the midpoint of early and late arrival, so the 5% OCV derate does not count as skew.
# Arrivals are read from the timing graph directly, so timing is brought up to date first.
worst_slack -max
set latency [dict create]
set root_latency [dict create]
set root_objects {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_name [[$pin instance] cell]]]} {
    continue
  }
  set arrival [pin_latency $pin]
  foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
    if {![dict exists $arrival $clock min] || ![dict exists $arrival $clock max]} {
      lappend unclocked "[get_full_name $pin] ($clock)"
      continue
    }
    set early [dict get $arrival $clock min]
    set late [dict get $arrival $clock max]
    if {[get_full_name $pin] in $root_pins} {
      dict set root_latency [get_full_name $pin] [expr {($early + $late) / 2}]
      lappend root_objects $pin
      continue
    }
    dict set latency $clock [get_full_name $pin] [list $early $late [expr {($early + $late) / 2}]]
  }
}

if {[llength $unclocked] > 0} {
  problem "[llength $unclocked] register clock pins without a propagated arrival: [lrange $unclocked 0 4]"
}

# INSERTION AND SKEW BY DOMAIN
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {![dict exists $latency $clock]} {
    if {$clock in $core_clocks || $clock eq "clk_ring"} {
      problem "$clock reaches no register"
    }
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

# HUB ROOT
# The root registers stand apart from the clk_core domain. Their arrival is held to the gates' clock pins within the skew
# limit, and no register outside the hub may take data from them: the tree is clocked some 400 ps later, so such a path
# fails hold by about that much. Scan inputs and ports are left out, as for the crossings.
if {[llength $gate_pins] > 0} {
  set gate_times {}
  foreach pin $gate_objects {
    set arrival [pin_latency $pin]
    if {![dict exists $arrival clk_core min] || ![dict exists $arrival clk_core max]} {
      problem "gate clock pin [get_full_name $pin] without a clk_core arrival"
      continue
    }
    lappend gate_times [expr {([dict get $arrival clk_core min] + [dict get $arrival clk_core max]) / 2}]
  }
  if {[dict size $root_latency] == 0} {
    problem "no register at the hub's root beside [llength $gate_pins] gates"
  } elseif {[llength $gate_times] > 0} {
    set times [concat $gate_times [dict values $root_latency]]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "clock %s hub root: %d registers at %.1f to %.1f ps, %d gate clock pins at %.1f to %.1f ps, skew %.1f ps, limit %d (kept out of clk_core: they set the gates' enables)" \
      $corner [dict size $root_latency] [tcl::mathfunc::min {*}[dict values $root_latency]] \
      [tcl::mathfunc::max {*}[dict values $root_latency]] [llength $gate_times] [tcl::mathfunc::min {*}$gate_times] \
      [tcl::mathfunc::max {*}$gate_times] $skew $skew_limit]
    puts "clock $corner hub root registers: [lsort [dict keys $root_latency]]"
    if {$skew > $skew_limit} {
      problem [format "hub root skew %.1f ps over %d ps" $skew $skew_limit]
    }
  }
  set root_instances [lmap pin $root_objects {get_full_name [$pin instance]}]
  set gate_instances [lmap pin $gate_objects {get_full_name [$pin instance]}]
  set readers {}
  set paths [expr {[llength $root_objects] > 0 ? [find_timing_paths -from $root_objects -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] : {}}]
  puts "clock $corner hub root: [llength $paths] path endpoints from its registers"
  foreach path_end $paths {
    set endpoint [get_property $path_end endpoint]
    if {[get_name $endpoint] eq "SI" || [$endpoint is_top_level_port]} {
      continue
    }
    set owner [get_full_name [$endpoint instance]]
    if {$owner ni $root_instances && $owner ni $gate_instances} {
      lappend readers [get_full_name $endpoint]
    }
  }
  if {[llength $readers] > 0} {
    problem "[llength $readers] registers outside the hub take data from its root registers: [lrange $readers 0 4]"
  } else {
    puts "clock $corner hub root: its registers feed only the gates and each other"
  }
}

# LANE PIN ALIGNMENT
# The top delivers the three core clocks to each lane's pins within the alignment limit, compared midway between early
# and late arrival at the lane's first cell on each clock net.
if {$design eq "aeq_top"} {
  foreach inst $blocks {
    set times {}
    foreach clock $core_clocks {
      set loads [get_pins -of_objects [get_nets $inst/$clock] -filter "direction == input"]
      set values {}
      foreach pin $loads {
        set arrival [pin_latency $pin]
        if {[dict exists $arrival $clock min] && [dict exists $arrival $clock max]} {
          lappend values [expr {([dict get $arrival $clock min] + [dict get $arrival $clock max]) / 2}]
        }
      }
      if {[llength $values] == 0} {
        problem "no $clock arrival inside $inst"
        continue
      }
      dict set times $clock [mean $values]
    }
    if {[dict size $times] < 3} {
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}]
    puts [format "clock %s lane %s pins: clk_core %.1f, clk_div2 %.1f, clk_div4 %.1f ps, spread %.1f ps, limit %d" \
      $corner $inst [dict get $times clk_core] [dict get $times clk_div2] [dict get $times clk_div4] $spread $alignment_limit]
    if {$spread > $alignment_limit} {
      problem [format "%s clock pins %.1f ps apart" $inst $spread]
    }
  }
}

# LANE BALANCE
# On the lane alone, the divided trees must match the clk_core tree at the lane's pins, compared by mean insertion.
if {$design eq "aeq_lane" && [dict exists $latency clk_core]} {
  set core_mean [mean [lmap {pin times} [dict get $latency clk_core] {lindex $times 2}]]
  foreach clock {clk_div2 clk_div4} {
    if {![dict exists $latency $clock]} {
      continue
    }
    set offset [expr {[mean [lmap {pin times} [dict get $latency $clock] {lindex $times 2}]] - $core_mean}]
    puts [format "clock %s balance %s against clk_core: %+.1f ps, limit %d" $corner $clock $offset $balance_limit]
    if {abs($offset) > $balance_limit} {
      problem [format "%s mean insertion %+.1f ps from clk_core" $clock $offset]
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
