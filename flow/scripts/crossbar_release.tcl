# Crossbar region release

# Drop the crossbar and unit regions before the first legalization
# The regions guide global placement only. Buffers that repair places inside
# a region belong to no group, and detailed placement could not legalize
# them there (DPL-0036), so the drivers are left where global placement put
# them and the regions are removed.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if { [string match *_inputs [$group getName]] || [string match *_units [$group getName]] } {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if { [string match *_inputs [$region getName]] || [string match *_units [$region getName]] } {
    odb::dbRegion_destroy $region
    incr released
  }
}
puts "crossbar and unit regions: $released released"

source $::env(PROJECT_ROOT)/flow/scripts/ingress_handshake.tcl

# Let legalization reach past an engine's half height
# A trial placement of the top, with clk_lite's registers held in the strip,
# left two crossbar registers over u_engine_2, 17 um below the die's north
# edge, where the nearest free site
# lay beyond the default reach of 100 rows and 500 sites (DPL-0036). The
# ECO's legalization takes the same reach.
set ::env(DETAIL_PLACEMENT_ARGS) "-max_displacement {1000 300}"
