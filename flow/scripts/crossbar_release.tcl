# Crossbar region release

# Drop the crossbar regions and the clk_lite region before the first
# legalization
# The regions guide global placement only. Buffers that repair places inside
# a region belong to no group, and detailed placement could not legalize
# them there (DPL-0036), so the drivers are left where global placement put
# them and the regions are removed.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if { [string match *_inputs [$group getName]] || [$group getName] eq "lite_registers" } {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if { [string match *_inputs [$region getName]] || [$region getName] eq "lite_registers" } {
    odb::dbRegion_destroy $region
    incr released
  }
}
puts "crossbar regions: $released released"

source $::env(PROJECT_ROOT)/flow/scripts/ingress_handshake.tcl
