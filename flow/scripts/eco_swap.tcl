# ECO: faster flavours for slew misses

# Each driver of a net whose loads see more than their slew limit becomes
# the SLVT cell of the same size and function. The flavours share their
# footprint and pins, so the routed wires stay as they are and only the GDS
# is written again. The stage fails if a miss remains or if hold gets worse.
# Extraction leaves its RC network in the database, and a database written
# after it lost M2 wires in the GDS (run 16e), so this script only writes
# the swaps, and eco_apply.tcl makes them on the routed database.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_routed.odb

# Time it as sign-off does in mode func
# The flow's SDC leaves scan_en free and gives other port loads, and read
# none of the four misses that sign-off found in run 16.
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Extract the routed wires
# The timer takes the extraction only from a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
write_spef $spef
read_spef $spef

# List the pins over their slew limit
proc slew_misses { } {
  set report [file join $::env(REPORTS_DIR) eco_slew.rpt]
  report_check_types -max_slew -violators > $report
  set misses {}
  set fh [open $report r]
  while { [gets $fh line] >= 0 } {
    if { [regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> pin limit slew slack] } {
      lappend misses $pin $slew
    }
  }
  close $fh
  set count [sta::max_slew_violation_count]
  if { [llength $misses] / 2 != $count } {
    error "eco: read [expr { [llength $misses] / 2 }] slew misses from the report, the timer counts $count"
  }
  return $misses
}

set before [slew_misses]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco: before, [expr { [llength $before] / 2 }] pins over their slew limit"

# Swap the drivers of the missing pins
set swapped {}
set swaps {}
foreach {pin slew} $before {
  set load [get_pins $pin]
  set net [get_nets -of_objects $load]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set name [$inst getName]
    if { [lsearch -exact $swapped $name] >= 0 } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster] } {
      error "eco: $name ($master) has no faster flavour"
    }
    set faster_master [$db findMaster $faster]
    if { $faster_master eq "NULL" } {
      error "eco: no master $faster for $name"
    }
    $inst swapMaster $faster_master
    lappend swapped $name
    lappend swaps [list $name $faster]
    puts "eco: $name $master -> $faster, for [get_full_name $load] at [format %.1f $slew] ps"
  }
}

# Check the result
set after [slew_misses]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco: after, [llength $swapped] cells swapped, [expr { [llength $after] / 2 }] pins over their slew limit"
if { [llength $after] } {
  error "eco: pins still over their slew limit: [lrange $after 0 9]"
}

# Keep hold where it was
# The figure is the flow timer's over both corners, not sign-off's, so it is
# only compared with itself.
puts [format "eco: worst hold %.1f ps before, %.1f ps after" $hold_before $hold_after]
if { $hold_after < $hold_before - 0.05 } {
  error "eco: the swaps made hold worse"
}

# Write the swaps for eco_apply.tcl
set fh [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach swap $swaps {
  puts $fh $swap
}
close $fh
file delete $spef
