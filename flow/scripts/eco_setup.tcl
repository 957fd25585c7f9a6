# ECO: faster flavours on the paths that miss setup

# Each round takes the worst path to every endpoint under the margin at the
# slow corner in mode func, and makes each logic cell on it the SLVT cell of
# the same size. The flavours share their footprint and pins, so the routing
# stays. Shift runs at 200 MHz and is left out.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
eco_read_corner slow
eco_read_database
eco_time_mode func
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(ECO_SETUP_MARGIN)
puts "eco: setup at SS in mode func before, [eco_summary max]"

# Swap round by round until no endpoint misses or no cell is left to swap
set swaps {}
set swapped [dict create]
for { set round 1 } { $round <= $::env(ECO_SETUP_ROUNDS) } { incr round } {
  set rows [eco_endpoints max $margin]
  if { ![llength $rows] } {
    break
  }
  set count 0
  foreach row $rows {
    foreach name [lindex $row 2] {
      set inst [$block findInst $name]
      if { [dict exists $swapped $name] } {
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
puts "eco: setup at SS in mode func after [llength $swaps] swaps, [eco_summary max]"

# Write the swaps
set fh [open $::env(RESULTS_DIR)/$::env(ECO_PREFIX)_setup_swaps.txt w]
foreach swap $swaps {
  puts $fh $swap
}
close $fh
