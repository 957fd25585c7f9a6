# ECO: the routed ECO's leftovers on the routed top
#
# Run after the routed ECO, on its database, with its extracted routes.
#
# Slew: each pin still over its slew limit gets a buffer (ECO_ENGINE_PIN_CELL)
# halfway along the straight line from its driver, driving that pin alone.
# In run 20t the two pins left were inputs of engine-input buffers fed by
# leaves of the scan_en tree (scan_en_tree_l0_32 and l0_175, 0.762 and 0.379
# ns at SS against 0.32), whose nets run from the leaf's cluster of
# registers to the engine's edge. The routed ECO had already taken both
# leaves to BUFx12, which does not help a wire whose slew is set by its own
# resistance and capacitance, and its slew repair leaves the tree's nets,
# marked do not touch, alone.
#
# Shorts: each short that the ECO's router left (ECO_ROUTE_MARKERS) over a
# cell with a pin on one of the short's nets moves that cell one row up, to
# the nearest free sites there. In run 20t both the routing stage (16
# iterations) and the routed ECO (17 iterations) ended on one M2 short at
# (290.73, 121.11) um, at the west edge of the buffer u_crossbar/wire14373,
# whose input is one of the short's nets: first against u_crossbar/net12812,
# then, with that net routed again, against in_desc[20]. The router kept the
# pin and the passing wire in the same spot through every iteration; the
# cell has to move for either net to take another path.
#
# Setup: each wire slower than 30 ps at SS on the worst path to an endpoint
# that misses setup gets a BUFx12f of SLVT halfway along, driving that
# path's load alone. On run 41's global routes the east engines' in_first
# missed by 29.1 ps, 75.3 ps of it on one 31.3 fF wire from
# u_crossbar/wire16131, which reached its load at 226 ps of slew, below the
# slew limit that the repair works to.
#
# The new and moved cells' nets and the shorts' nets are routed again,
# globally and in detail, with the clock trunk held (eco_route.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
eco_read_corner slow
eco_read_database
eco_time_mode func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set results $::env(RESULTS_DIR)
set started [clock seconds]

# Read the router's report
# Each violation: a "violation type:" line, a "srcs:" line with its nets and
# a "bbox = (x0, y0) - (x1, y1) on Layer L" line, in microns.
proc eco_read_markers { path } {
  if { ![file exists $path] } {
    error "eco: no router report $path"
  }
  set markers {}
  set marker {}
  set fh [open $path r]
  while { [gets $fh line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^violation type:\s*(\S+)} $line -> type] } {
      if { $marker ne {} } {
        error "eco: violation without a box in $path"
      }
      set marker [dict create type $type nets {}]
    } elseif { [regexp {^srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        dict lappend marker nets [string range $source 4 end]
      }
    } elseif { [regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $line -> x0 y0 x1 y1 layer] } {
      if { $marker eq {} } {
        error "eco: box without a violation in $path"
      }
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } elseif { $line ne "" && ![string match "comment:*" $line] && ![string match "*cost:*" $line] } {
      error "eco: unread line in $path: $line"
    }
  }
  close $fh
  if { $marker ne {} } {
    error "eco: violation without a box at the end of $path"
  }
  return $markers
}

proc eco_find_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if { $net eq "NULL" } {
    error "eco: marker net $name is not in the database"
  }
  return $net
}

set markers [eco_read_markers $::env(ECO_ROUTE_MARKERS)]
puts "eco: [llength $markers] router markers in [file tail $::env(ECO_ROUTE_MARKERS)]"

# Pick the cell under each short
set moves [dict create]
set reroute [dict create]
set left 0
foreach marker $markers {
  if { [dict get $marker type] ne "Short" } {
    puts "eco: [dict get $marker type] marker at [dict get $marker box] left to sign-off"
    incr left
    continue
  }
  set nets {}
  foreach name [dict get $marker nets] {
    lappend nets [eco_find_net $block $name]
  }
  lassign [lmap value [dict get $marker box] { expr { round($value * $dbu) } }] x0 y0 x1 y1
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if { [$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0
           && [$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock] } {
        lappend found $inst
      }
    }
  }
  set found [lsort -unique $found]
  if { [llength $found] == 0 } {
    puts "eco: short at [dict get $marker box] has no movable cell of its nets under it, left to sign-off"
    incr left
    continue
  }
  foreach inst $found {
    dict set moves [$inst getName] $inst
  }
  foreach net $nets {
    dict set reroute [$net getName] $net
  }
  puts "eco: short at [dict get $marker box] on [dict get $marker layer] between\
    [join [dict get $marker nets] { and }]: moving [join [lmap inst $found { $inst getName }] {, }]"
}

# Slew pins over their limit
with_output_to_variable text { report_check_types -max_slew -violators }
set slew_pins {}
foreach line [split $text \n] {
  if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    if { [lsearch -exact $slew_pins $name] < 0 } {
      lappend slew_pins $name
    }
  }
}
puts "eco: [llength $slew_pins] pins over their slew limit at SS in mode func: [join $slew_pins {, }]"
set repeaters {}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  set driver ""
  if { $pin ne "" } {
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $candidate
    }
  }
  if { $driver eq "" } {
    puts "eco: $name has no driving cell, left to sign-off"
    continue
  }
  set from [[sta::sta_to_db_inst [$driver instance]] getBBox]
  set to [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set x [expr { ([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4.0 / $dbu }]
  set y [expr { ([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4.0 / $dbu }]
  lappend repeaters [list $name [get_full_name $driver] $x $y $::env(ECO_ENGINE_PIN_CELL)]
}

# Split the slow wires of the paths that miss setup
set wire_delay 30
set wire_cell BUFx12f_ASAP7_75t_SL
set split_loads {}
# Read the paths out before any other query, which would free them
set split_paths {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
                    -endpoint_path_count 1] {
  lappend split_paths [list [sta::time_sta_ui [$path_end slack]] \
    [lmap pin [[$path_end path] pins] {
      if { [$pin is_top_level_port] } { continue }
      get_full_name $pin
    }]]
}
foreach split_path $split_paths {
  lassign $split_path slack names
  set pins [lmap name $names { get_pins $name }]
  for { set i 0 } { $i < [llength $pins] - 1 } { incr i } {
    set load [lindex $pins $i]
    set driver [lindex $pins [expr { $i + 1 }]]
    if { [$load is_driver] || ![$driver is_driver] } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $load]]
    if { $net ne [sta::sta_to_db_net [get_nets -of_objects $driver]] } {
      continue
    }
    set delay [expr { max([get_property $load arrival_max_rise], [get_property $load arrival_max_fall])
                      - max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall]) }]
    set name [get_full_name $load]
    if { $delay <= $wire_delay || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"
         || [lsearch -exact $split_loads $name] >= 0 || [lsearch -exact $slew_pins $name] >= 0 } {
      continue
    }
    lappend split_loads $name
    set from [[sta::sta_to_db_inst [$driver instance]] findITerm [$driver port_name]]
    set to [[sta::sta_to_db_inst [$load instance]] findITerm [$load port_name]]
    set from [$from getBBox]
    set to [$to getBBox]
    set x [expr { ([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4.0 / $dbu }]
    set y [expr { ([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4.0 / $dbu }]
    lappend repeaters [list $name [get_full_name $driver] $x $y $wire_cell]
    puts [format "eco: wire from %s to %s, %.1f ps at SS on a path at %.1f ps" [get_full_name $driver] \
      $name $delay $slack]
  }
}
puts "eco: [llength $split_loads] slow wires on paths that miss setup get a buffer halfway"

if { [dict size $moves] > 0 || [llength $repeaters] > 0 } {
  remove_fillers
  global_route -start_incremental
  # insert_buffer legalises each new cell at once, on the grid that
  # check_placement builds
  check_placement

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  foreach repeater $repeaters {
    lassign $repeater name driver x y cell
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    set untouch [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -location [list $x $y] -buffer_name eco_slew -net_name eco_slew_net
    if { $untouch } {
      $net setDoNotTouch 1
    }
    puts [format "eco: %s, driven by %s, gets a buffer at (%.1f, %.1f) um" $name $driver $x $y]
  }
  set added {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend added $inst
    }
  }
  if { [llength $added] != [llength $repeaters] } {
    error "eco: [llength $added] cells added for [llength $repeaters] slew pins and slow wires"
  }

  # One row up for the cells under the shorts, then legalised with every
  # other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves [$inst getName]]
         && [lsearch -exact $added $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places [dict create]
  foreach inst [dict values $moves] {
    set box [$inst getBBox]
    dict set places [$inst getName] [list [$box xMin] [$box yMin]]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr { $y + ([$box yMax] - [$box yMin]) }]
  }
  detailed_placement -max_displacement {1000 300}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [dict values $moves] {
    set box [$inst getBBox]
    lassign [dict get $places [$inst getName]] bx by
    if { [$box xMin] == $bx && [$box yMin] == $by } {
      error "eco: [$inst getName] went back to its place"
    }
    puts [format "eco: %s from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
      [expr { double($bx) / $dbu }] [expr { double($by) / $dbu }] \
      [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
  }
  foreach inst [concat [dict values $moves] $added] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set reroute [$net getName] $net
      }
    }
  }

  # Route the new and moved cells' nets and the shorts' nets again
  foreach net [dict values $reroute] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/${prefix}_congestion.rpt
  foreach net [dict values $reroute] {
    if { [llength [$net getGuides]] == 0 } {
      error "eco: net [$net getName] has no global route"
    }
  }
  puts [format "eco: %d cells moved, %d added, %d nets routed globally, %.1f min" [dict size $moves] \
    [llength $added] [dict size $reroute] [expr { ([clock seconds] - $started) / 60.0 }]]

  source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl

  filler_placement $::env(FILL_CELLS)
  check_placement
  if { $violations > 0 } {
    puts "eco: WARNING the router left $violations violations in $report"
  }
} else {
  puts "eco: no short to move a cell for and no slew pin or slow wire to buffer"
}
if { $left > 0 } {
  puts "eco: $left markers left as they were"
}

global_connect
write_db $results/$::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT)"
