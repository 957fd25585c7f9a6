# ECO: faster flavours on the paths that miss setup

# Shift runs at 200 MHz and is left out.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
eco_read_corner slow
eco_read_database
eco_time_mode func
set margin $::env(ECO_SETUP_MARGIN)
puts "eco: setup at SS in mode func before, [eco_summary max]"

# Swap round by round
set swaps [eco_swap_setup $margin $::env(ECO_SETUP_ROUNDS)]
puts "eco: setup at SS in mode func after [llength $swaps] swaps, [eco_summary max]"

# Write the swaps
set fh [open $::env(RESULTS_DIR)/$::env(ECO_PREFIX)_setup_swaps.txt w]
foreach swap $swaps {
  puts $fh $swap
}
close $fh
