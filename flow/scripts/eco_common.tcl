# ECO: shared steps of the timing ECO

# Read one corner's libraries
# Sign-off times one corner a session. With both loaded, the divided clock
# takes the slow corner's latency up to its divider at the fast one too.
proc eco_read_corner { corner } {
  switch $corner {
    slow { set libraries $::env(SLOW_LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default { error "eco: unknown corner $corner" }
  }
  foreach library $libraries {
    read_liberty $library
  }
}

# Swap the cells named in a list of "instance master" lines
proc eco_apply_swaps { path } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  set fh [open $path r]
  while { [gets $fh line] >= 0 } {
    if { [llength $line] != 2 } {
      error "eco: unreadable line in $path: $line"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      error "eco: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
  }
  close $fh
  puts "eco: $count swaps from [file tail $path]"
  return $count
}

# Read the database and the swaps made so far
proc eco_read_database { } {
  read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
  eco_rename_nets
  foreach swaps $::env(ECO_SWAPS) {
    eco_apply_swaps $::env(RESULTS_DIR)/$swaps
  }
}

# Time the layout as sign-off does, in one mode
# ECO_PARASITICS names a SPEF file, or global_routing for the estimate from
# the global routes. The port budgets count from the mean register clock
# arrival, which the SDC measures on the propagated tree, so the parasitics
# come first.
proc eco_time_mode { mode } {
  set parasitics $::env(ECO_PARASITICS)
  if { $parasitics eq "global_routing" } {
    source $::env(SET_RC_TCL)
    estimate_parasitics -global_routing
  } else {
    if { ![file exists $::env(RESULTS_DIR)/$parasitics] } {
      error "eco: missing $parasitics"
    }
    read_spef $::env(RESULTS_DIR)/$parasitics
  }
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
}

# Worst path of every endpoint under a slack
# Each row is {pin slack {instances}}, where the instances drive the data
# path, up to the launching clock pin or port. The path ends are read out
# before any other timing query, which would free them.
proc eco_endpoints { delay slack_max } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack_max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pins {}
    foreach pin [[$path_end path] pins] {
      lappend pins $pin
    }
    lappend ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] $pins]
  }
  set rows {}
  foreach end $ends {
    lassign $end endpoint slack pins
    set drivers {}
    foreach pin $pins {
      if { [$pin is_top_level_port] || [get_property $pin is_clock] } {
        break
      }
      if { [$pin is_driver] } {
        lappend drivers [[sta::sta_to_db_inst [$pin instance]] getName]
      }
    }
    lappend rows [list $endpoint $slack $drivers]
  }
  return $rows
}

# SLVT swaps on the worst path to each endpoint under a margin
# Each round takes the worst path to every endpoint under the margin at the
# slow corner in mode func, and makes each logic cell on it the SLVT cell of
# the same size, until no endpoint misses or no cell is left to swap. The
# flavours share their footprint and pins, so the routing stays. Cells whose
# leaf name matches keep are left as they are. Returns the swaps as
# {instance master} pairs.
proc eco_swap_setup { margin rounds { keep {} } } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps {}
  set swapped [dict create]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set rows [eco_endpoints max $margin]
    if { ![llength $rows] } {
      break
    }
    set count 0
    foreach row $rows {
      foreach name [lindex $row 2] {
        set inst [$block findInst $name]
        if { [dict exists $swapped $name]
             || ($keep ne "" && [string match $keep [lindex [split $name /] end]]) } {
          continue
        }
        set master [[$inst getMaster] getName]
        if { [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master]
             || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster] } {
          continue
        }
        set faster_master [$db findMaster $faster]
        if { $faster_master eq "NULL" } {
          error "eco: no master $faster for [$inst getName]"
        }
        $inst swapMaster $faster_master
        dict set swapped [$inst getName] $faster
        lappend swaps [list [$inst getName] $faster]
        incr count
      }
    }
    puts "eco: round $round, [llength $rows] endpoints under $margin ps, $count cells swapped,\
      [eco_summary max]"
    if { $count == 0 } {
      break
    }
  }
  return $swaps
}

# Worst slack and failing endpoints of one delay type
proc eco_summary { delay } {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set failing [sta::endpoint_violation_count $delay]
  return [format "worst %.1f ps, %d endpoints failing" $worst $failing]
}

# Rename nets that share an instance's name
# A SPEF reader takes such a net's node NAME:N for pin N of the instance.
# Every ECO session renames them alike, so that its names match the SPEF.
proc eco_rename_nets { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] ne "NULL" && [$block findNet "${name}_net"] eq "NULL" } {
      $net rename "${name}_net"
      incr renamed
    }
  }
  return $renamed
}
