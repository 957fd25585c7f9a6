# Engine abstract views

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Read one corner's libraries
set corner $::env(ABSTRACT_CORNER)
switch $corner {
  slow { set libraries $::env(WC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  fast { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "abstract: unknown corner $corner" }
}
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Read the routed database and its extraction, or the globally routed one
# The top is placed, stitched and given its tree on the views from global
# routing, while the engine is routed in detail, and is repaired on the
# final views in its ECO stage.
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
  default { error "abstract: unknown source $source" }
}
foreach input [concat $database $parasitics] {
  if { ![file exists $input] } {
    error "abstract: missing $input"
  }
}
read_db $database

# Read the constraints without the clock port's driver
set ::timing_model 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(DESIGN_NAME)_func.sdc

# Keep the scan enable's arcs, which the top times in mode shift
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
if { $source eq "final" } {
  read_spef $parasitics
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -global_routing
}
set_clock_latency -source 0 [all_clocks]

# Write the timing model and the abstract
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Write the LEF with each occupied layer blocked over the whole outline
# The bloated blockage is the box of the layer's shapes, which grows as
# routing reaches the edges. Over the whole outline it is the same from
# global routing as from the routed block, so the final LEF is compared
# with the one that the top was built on.
proc write_outline_lef { path } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT  %.10g %.10g %.10g %.10g ;" \
    [expr { double([$die xMin]) / $dbu }] [expr { double([$die yMin]) / $dbu }] \
    [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
  write_abstract_lef -bloat_occupied_layers $path.raw
  set in [open $path.raw]
  set out [open $path w]
  set in_obs 0
  set blocked 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^(\s*)RECT\s} $line -> indent] } {
      set line "$indent$outline"
      incr blocked
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $path.raw
  if { $blocked == 0 } {
    error "abstract: no blockage found in the LEF"
  }
}
if { $corner eq "slow" } {
  write_outline_lef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
puts "abstract: $::env(DESIGN_NAME) $corner view from $source in $::env(ABSTRACT_DIR)"
