# ECO: time the repaired database in one mode at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
eco_read_corner $corner
eco_read_database
eco_time_mode $mode

# Report the worst endpoints
# Setup at the slow corner only, hold at both.
set delays [expr { $corner eq "slow" ? {max min} : {min} }]
set lines {}
foreach delay $delays {
  report_checks -path_delay $delay -group_path_count 10 -format end
  set line [format "eco: %s %s at %s in mode %s, %s" $::env(ECO_DATABASE) \
    [expr { $delay eq "max" ? "setup" : "hold" }] $corner $mode [eco_summary $delay]]
  if { $delay eq "max" } {
    append line ", [sta::max_slew_violation_count] pins over their slew limit"
  }
  puts $line
  lappend lines $line
}
set fh [open $::env(RESULTS_DIR)/$::env(ECO_PREFIX)_report.txt a]
puts $fh [join $lines \n]
close $fh
