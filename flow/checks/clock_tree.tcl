# Clock insertion and skew through the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]

set engines [read_design]
read_parasitics $engines
read_constraints propagated
foreach name {clk clk_lite} {
  if { [get_clocks -quiet $name] eq "" } {
    error "clock-tree: the constraints define no clock $name"
  }
}
# Time every clock pin
worst_slack -max
set failures 0

proc report { name condition detail } {
  if { [uplevel 1 [list expr $condition]] } {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc picoseconds { seconds } {
  return [sta::time_sta_ui $seconds]
}

# Find the transition that clocks a cell
# Setup checks and clock-to-output arcs start at the active edge. Results are
# kept by cell and pin.
proc active_transition { pin } {
  global transitions
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if { [info exists transitions($key)] } {
    return $transitions($key)
  }
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" setup} } {
      foreach arc [$edge timing_arcs] {
        lappend found [$arc from_edge_name]
      }
    }
  }
  $edges finish
  set found [lsort -unique $found]
  if { [llength $found] != 1 || $found ni {rise fall} } {
    error "clock-tree: cannot tell the active edge of $key ($found)"
  }
  set transitions($key) $found
  return $found
}

# Latest arrival of each clock at a pin, from the clock's edge at the port
# Sets ::generator when the pin also lies on a generated clock's source path.
proc arrivals { pin transition } {
  set found {}
  set ::generator 0
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while { [$paths has_next] } {
    set path [$paths next]
    set tag [$path tag]
    if { ![regexp {^\d+ \S+ [v^]max (\S+) ([v^]) \(([^)]+)\)} $tag -> clock mark kind] } {
      error "clock-tree: cannot read the arrival at [get_full_name $pin]: $tag"
    }

    # Skip the paths that time a generated clock's source
    if { $kind eq "genclk" } {
      set ::generator 1
      continue
    }
    if { $kind ne "clock prop" } {
      error "clock-tree: $clock is '$kind' at [get_full_name $pin]"
    }
    set edge [expr { $mark eq "^" ? "rise" : "fall" }]
    set time [picoseconds [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]]
    if { ![dict exists $found $clock] || $time > [dict get $found $clock] } {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Collect every register and macro clock pin
# A register on a generated clock's source path (the divider's toggle
# register) is that clock's root, not a sink of its master. It is clocked
# early on purpose, so that the divided clock's registers line up with the
# master's, and its own data paths are left to the timing checks. It is
# reported here and kept out of the master's insertion and skew.
puts "clock-tree: arrivals at register and macro clock pins"
set sinks [all_registers -clock_pins]
set arrival {}
set unclocked {}
set generators {}
set done 0
foreach pin $sinks {
  if { [incr done] % 10000 == 0 } {
    puts "clock-tree: $done of [llength $sinks]"
  }
  set name [get_full_name $pin]
  set times [arrivals $pin [active_transition $pin]]
  if { ![dict size $times] } {
    lappend unclocked $name
    continue
  }
  if { $::generator } {
    dict for {clock time} $times {
      puts [format "        %s roots a generated clock, %s at %.1f ps, not counted" $name $clock $time]
    }
    lappend generators $name
    continue
  }
  dict for {clock time} $times {
    dict set arrival $clock $name $time
  }
}
puts "clock-tree: [llength $sinks] clock pins, [llength $unclocked] without a clock"
foreach name [lrange $unclocked 0 9] {
  puts "        no clock at $name"
}
report "clocked sinks" {[llength $unclocked] == 0} \
  "[expr { [llength $sinks] - [llength $unclocked] }] of [llength $sinks] clock pins see a clock, [llength $generators] of them generators"

# Insertion and skew per clock
set skew_limit 100
dict for {clock limit} {clk 595 clk_lite 710} {
  if { ![dict exists $arrival $clock] } {
    report "$clock insertion" 0 "no register clock pin sees $clock"
    continue
  }
  set ranked [lsort -real -stride 2 -index 1 [dict get $arrival $clock]]
  lassign [lrange $ranked 0 1] early_pin early
  lassign [lrange $ranked end-1 end] late_pin late
  set skew [expr { $late - $early }]
  puts [format "FIGURE clock_insertion_%s_ps %.1f" $clock $late]
  puts [format "FIGURE clock_skew_%s_ps %.1f" $clock $skew]
  report "$clock insertion" {$late <= $limit} \
    [format "%.1f ps at %s over %d pins, at most %d" $late $late_pin [expr { [llength $ranked] / 2 }] $limit]
  report "$clock skew" {$skew <= $skew_limit} \
    [format "%.1f ps, from %.1f at %s, at most %d" $skew $early $early_pin $skew_limit]
}

# Split clk at each engine's clock pin
# A hierarchical pin has no timing node, so the pin's arrival is taken at the
# earliest cell input that it reaches inside the engine. Returns, for each
# engine, its clock pin, the first cell input, the arrival there, the deepest
# register or macro clock pin and the time from the first cell to it.
proc engine_split { engines arrivals } {
  set split {}
  foreach engine $engines {
    set prefix [get_full_name $engine]/
    set entry {}
    set others [[get_pins ${prefix}clk] connected_pin_iterator]
    while { [$others has_next] } {
      set other [$others next]
      set name [get_full_name $other]
      if { [get_property $other is_hierarchical] || [get_property $other direction] ne "input" \
             || [string first $prefix $name] != 0 } {
        continue
      }
      set times [arrivals $other rise]
      if { [dict exists $times clk] && ($entry eq "" || [dict get $times clk] < [lindex $entry 1]) } {
        set entry [list $name [dict get $times clk]]
      }
    }
    $others finish
    if { $entry eq "" } {
      report "[get_full_name $engine] clock pin" 0 "clk reaches no cell inside the engine"
      continue
    }
    lassign $entry entry_pin entry_time
    set deepest {}
    dict for {name time} $arrivals {
      if { [string first $prefix $name] == 0 } {
        set tree [expr { $time - $entry_time }]
        if { $deepest eq "" || $tree > [lindex $deepest 1] } {
          set deepest [list $name $tree]
        }
      }
    }
    if { $deepest eq "" } {
      report "[get_full_name $engine] tree" 0 "no register inside the engine sees clk"
      continue
    }
    lappend split [list ${prefix}clk $entry_pin $entry_time {*}$deepest]
  }
  return $split
}

# Time the split without derate
# The plan's clock budget gives the trunk 240 ps and the engine's tree 300 ps,
# and the derate its own share with the error between timing views (55 ps),
# so both parts are timed with the 5% derate removed. The derated times are
# printed beside them.
set top_share 240
set engine_share 300
set clk_arrivals [expr { [dict exists $arrival clk] ? [dict get $arrival clk] : {} }]
set derated [engine_split $engines $clk_arrivals]
unset_timing_derate
worst_slack -max
puts "clock-tree: arrivals inside the engines without derate"
set engine_names [lmap engine $engines { get_full_name $engine }]
set nominal_arrivals {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if { ![dict exists $clk_arrivals $name] || [lindex [split $name /] 0] ni $engine_names } {
    continue
  }
  set times [arrivals $pin [active_transition $pin]]
  if { [dict exists $times clk] } {
    dict set nominal_arrivals $name [dict get $times clk]
  }
}
set nominal [engine_split $engines $nominal_arrivals]
if { [llength $nominal] != [llength $derated] } {
  error "clock-tree: [llength $derated] engines timed with derate, [llength $nominal] without"
}

set worst_top {}
set worst_engine {}
foreach part $nominal part_derated $derated {
  lassign $part pin entry_pin entry_time deepest_pin tree
  lassign $part_derated - - entry_derated - tree_derated
  puts [format "        %s at %.1f ps (%s), %.1f ps on to %s; derated %.1f and %.1f ps" \
          $pin $entry_time $entry_pin $tree $deepest_pin $entry_derated $tree_derated]
  if { $worst_top eq "" || $entry_time > [lindex $worst_top 1] } {
    set worst_top [list $pin $entry_time $entry_pin $entry_derated]
  }
  if { $worst_engine eq "" || $tree > [lindex $worst_engine 1] } {
    set worst_engine [list $deepest_pin $tree $pin $tree_derated]
  }
}
if { $worst_top ne "" } {
  lassign $worst_top pin time entry_pin time_derated
  puts [format "FIGURE clock_top_to_engine_ps %.1f" $time]
  puts [format "FIGURE clock_top_to_engine_derated_ps %.1f" $time_derated]
  report "top to engine clock pin" {$time <= $top_share} \
    [format "%.1f ps without derate at %s (first cell %s), at most %d; %.1f ps derated" \
       $time $pin $entry_pin $top_share $time_derated]
}
if { $worst_engine ne "" } {
  lassign $worst_engine pin tree entry tree_derated
  puts [format "FIGURE clock_engine_tree_ps %.1f" $tree]
  puts [format "FIGURE clock_engine_tree_derated_ps %.1f" $tree_derated]
  report "engine tree" {$tree <= $engine_share} \
    [format "%.1f ps without derate from %s to %s, at most %d; %.1f ps derated" \
       $tree $entry $pin $engine_share $tree_derated]
} else {
  report "engine tree" 0 "no engine clock pin could be timed"
}

if { $failures } {
  puts "clock-tree: failed $failures checks"
  exit 1
}
puts "clock-tree: passed"
