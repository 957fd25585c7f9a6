# Engine input checks by slew
#
# write_timing_model gives each input one setup and one hold value, taken at
# the slew of the SDC's driving cell and without the early and late spread
# of the engine's own clock tree. On run 19t's top those values read up to
# 187 ps optimistic in setup and 41 ps in hold against flat timing, and 15 ps
# in setup at the median, so the top closed paths into the engines that flat
# timing failed. Here each value is measured instead, from the slack at the
# input port in the engine's own timing with its derate, for a grid of
# clock and input slews. liberty_checks.py writes them into the view as
# tables.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Read one corner's libraries
set corner $::env(ABSTRACT_CORNER)
switch $corner {
  slow { set libraries $::env(WC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  fast { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "abstract checks: unknown corner $corner" }
}
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Read the database that the view is written from
set source [expr { [info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final" }]
switch $source {
  final {
    set database $::env(RESULTS_DIR)/6_final.odb
    set parasitics $::env(RESULTS_DIR)/6_final.spef
  }
  grt {
    set database $::env(RESULTS_DIR)/5_1_grt.odb
    set parasitics ""
  }
  default { error "abstract checks: unknown source $source" }
}
foreach input [concat $database $parasitics] {
  if { ![file exists $input] } {
    error "abstract checks: missing $input"
  }
}
read_db $database

# Read the constraints without the inputs' driver and delays
# The driver would fix each input's slew, which the grid sets, and the
# delays are set to zero below, so that each slack gives the check itself.
set sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(DESIGN_NAME)_func.sdc
set handle [open $sdc]
set text [read $handle]
close $handle
set drivers [regsub -all -line {^set_driving_cell .*\$data_inputs\s*$} $text {} text]
set delays [regsub -all -line {^set_input_delay .*$} $text {} text]
if { $drivers != 1 || $delays != 3 } {
  error "abstract checks: $drivers input drivers and $delays input delays in $sdc, expected 1 and 3"
}
file mkdir $::env(ABSTRACT_DIR)
set filtered $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_${corner}_checks.sdc
set handle [open $filtered w]
puts -nonewline $handle $text
close $handle
set ::timing_model 1
read_sdc $filtered
file delete $filtered

unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
if { $source eq "final" } {
  read_spef $parasitics
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -global_routing
}
set_clock_latency -source 0 [all_clocks]

# Leave the uncertainty to the level that reads the view
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
set inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max 0 $inputs
set_input_delay -clock clk -min 0 $inputs

# Measure every input over the grid
# With no input delay and no uncertainty, setup = period - setup slack and
# hold = - hold slack, for each input edge. An input
# without a finite slack (scan_in in setup) keeps the model's value.
set clock_slews {10 40 80}
set input_slews {5 20 40 80 120 180 250 320}
set out [open $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_${corner}_checks.tsv w]
puts $out "pin\tcheck\tedge\tclock_slew_ps\tinput_slew_ps\tvalue_ps"
set rows 0
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  foreach input_slew $input_slews {
    set_input_transition $input_slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set slack [get_property $port slack_max_$edge]
        if { [string is double -strict $slack] && abs($slack) < 1e6 } {
          puts $out [format "%s\tsetup\t%s\t%s\t%s\t%.3f" $name $edge $clock_slew $input_slew \
            [expr { $period - $slack }]]
          incr rows
        }
        set slack [get_property $port slack_min_$edge]
        if { [string is double -strict $slack] && abs($slack) < 1e6 } {
          puts $out [format "%s\thold\t%s\t%s\t%s\t%.3f" $name $edge $clock_slew $input_slew \
            [expr { -$slack }]]
          incr rows
        }
      }
    }
    puts "abstract checks: clock slew $clock_slew ps, input slew $input_slew ps"
  }
}
close $out
puts "abstract checks: $rows values for [llength $inputs] inputs at the $corner corner from $source"
