set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limits {clk_core 595 clk_div2 714 clk_div4 714}
set skew_limit 100
set balance_limit 30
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

# REGISTER LATENCIES
# The hub gates are the roots of the divided trees, not their sinks.
# Skew is taken on the midpoint of early and late arrival, so the 5% OCV derate does not count as skew.
# Arrivals are read from the timing graph directly, so timing is brought up to date first.
worst_slack -max
set latency [dict create]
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
  puts [format "clock %s %s: %d registers, insertion %.1f / %.1f / %.1f ps (min early, mean, max late), limit %s, skew %.1f ps, limit %d" \
    $corner $clock [dict size $pins] [tcl::mathfunc::min {*}$early] [mean $middle] $insertion \
    [expr {$limit eq "" ? "none" : "$limit ps"}] $skew $skew_limit]
  if {$limit ne "" && $insertion > $limit} {
    problem [format "%s insertion %.1f ps over %d ps" $clock $insertion $limit]
  }
  if {$skew > $skew_limit} {
    problem [format "%s skew %.1f ps over %d ps" $clock $skew $skew_limit]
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
