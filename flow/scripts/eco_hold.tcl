# ECO: list the hold misses of one mode at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
set corner $::env(ECO_CORNER)
eco_read_corner $corner
eco_read_database
eco_apply_swaps $::env(RESULTS_DIR)/$::env(ECO_PREFIX)_setup_swaps.txt
set mode $::env(ECO_MODE)
eco_time_mode $mode
puts "eco: hold at $corner in mode $mode, [eco_summary min]"

# Write each endpoint under the margin with its slack
set rows [eco_endpoints min $::env(ECO_HOLD_MARGIN)]
set fh [open $::env(RESULTS_DIR)/$::env(ECO_PREFIX)_hold_${corner}_$mode.txt w]
foreach row $rows {
  puts $fh [list [lindex $row 0] [format %.2f [lindex $row 1]]]
}
close $fh
puts "eco: [llength $rows] endpoints under $::env(ECO_HOLD_MARGIN) ps at $corner in mode $mode"
