# ECO: make the swaps on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/5_route_routed.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each listed cell to its listed master
set count 0
set fh [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt r]
while { [gets $fh line] >= 0 } {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    error "eco apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $fh
puts "eco apply: $count cells swapped"

write_db $::env(RESULTS_DIR)/5_route.odb
