# ECO: detailed routing of the changed nets, with the clock trunk held
#
# Sourced by eco_repair.tcl on a database that was routed in detail, after
# the changed nets have been routed again globally. Reads $reroute (the nets
# routed again, by name), $results and $prefix from it.
#
# The router rips up and routes again any net in a region that it works on.
# In runs 18t and 19t it changed 6 and 10 of the clock trunk's nets, which
# carry a non-default rule and are marked do not touch, and left one of them
# open each time. For its run each trunk net's shapes are copied into a
# special net, which the router reads as fixed shapes and does not write
# back, and the trunk net is emptied (eco_trunk.tcl). Afterwards each trunk
# net gets its pins and wire back, and is compared with its state before the
# router; a changed wire stops the ECO. Its global route guides are not
# restored; no later step reads them.

source $::env(PROJECT_ROOT)/flow/scripts/eco_trunk.tcl

# Nets whose wire lies on their own pin away from the pin's access point
# are routed again from their global routes (pin_window.tcl).
source $::env(PROJECT_ROOT)/flow/scripts/pin_window.tcl

set pin_window_nets [pin_window_nets $block $reroute]
foreach net [dict values $pin_window_nets] {
  if { [llength [$net getGuides]] == 0 } {
    error "eco: net [$net getName] has no global route to route again from"
  }
  odb::dbWire_destroy [$net getWire]
  dict set reroute [$net getName] $net
}
puts "eco: [dict size $pin_window_nets] nets whose wire reaches their pin's M2 shape outside the windows of its access points routed again"

set trunk_nets [eco_trunk_nets $block $reroute]
set trunk_states [lmap net $trunk_nets { eco_wire_shapes $net }]
set trunk_holds {}
set trunk_shapes 0
foreach net $trunk_nets state $trunk_states {
  set record [eco_hold_net $net $state]
  lappend trunk_holds $record
  incr trunk_shapes [dict get $record shapes]
}
puts "eco: [llength $trunk_nets] clock trunk nets held as special wires, $trunk_shapes shapes"

set report $::env(REPORTS_DIR)/${prefix}_drc.rpt
file delete -force $report
set arguments [list -output_drc $report -output_maze $results/maze.log -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route {*}$arguments

eco_check_trunk $trunk_holds $trunk_states

# Count the router's violations in its own report
if { ![file exists $report] } {
  error "eco: the router wrote no report $report"
}
set violations 0
set fh [open $report r]
while { [gets $fh line] >= 0 } {
  if { [string match "violation type:*" [string trim $line]] } {
    incr violations
  }
}
close $fh
puts [format "eco: detailed routing left %d violations, %.1f min" $violations \
  [expr { ([clock seconds] - $started) / 60.0 }]]
