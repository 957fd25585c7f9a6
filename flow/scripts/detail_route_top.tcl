# The top's detailed routing with saved iterations
#
# detail_route.tcl with one step before the router: each net whose wire
# reaches one of its pins' M2 shapes in a window that holds none of the
# pin's access points is routed again from its global route
# (pin_window.tcl). A router that resumes from a saved iteration starts
# from wires and works in every window in its first iterations, as the
# ECO's router does, and stops at such a pin: run 39's routing, resumed
# from its fifth iteration, stopped 3 minutes into its first on DRT-1231 at
# u_crossbar/g_engine[0].g_entry[0].entry_q[634]$_DFF_P_/SE. A copy of it
# that first routed the 1,573 such nets again ran on. On a database that
# has global routes only, no net has a wire and nothing changes.
#
# The router writes its markers after each iteration as well
# (5_route_drc.rpt-N.rpt), so that a run that converges slowly can be
# mapped while it runs: run 40's report existed only at the end.

source $::env(PROJECT_ROOT)/flow/scripts/eco_trunk.tcl
source $::env(PROJECT_ROOT)/flow/scripts/pin_window.tcl

rename detailed_route detailed_route_shared
proc detailed_route { args } {
  set block [ord::get_db_block]
  set nets [pin_window_nets $block [dict create]]
  foreach net [dict values $nets] {
    if { [llength [$net getGuides]] == 0 } {
      error "detail_route: net [$net getName] has no global route to route again from"
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "detail_route: [dict size $nets] nets whose wire reaches their pin's M2 shape outside\
    the windows of its access points routed again"
  detailed_route_shared {*}$args -drc_report_iter_step 1
}

source $::env(PROJECT_ROOT)/flow/scripts/detail_route.tcl
