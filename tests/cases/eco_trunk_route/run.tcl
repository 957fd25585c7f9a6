# The routed ECO's trunk hold, through a real detailed route
#
# Places and routes a small block whose two clock trunk nets carry the
# trunk's non-default rule and are marked do not touch, then removes the
# wires of the other nets, holds the trunk as eco_route.tcl does, routes
# again in detail and releases the trunk. Passes when the router left no
# violation, the trunk's wires are unchanged, its pins and marks are back and
# the other nets are routed again.

set platform $::env(PLATFORM_DIR)
set here [file dirname [info script]]
source $::env(PROJECT_ROOT)/flow/scripts/eco_trunk.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog $here/trunk_route.v
link_design trunk_route
initialize_floorplan -die_area {0 0 30 30} -core_area {2.16 2.16 27.84 27.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y} {trunk_0 4 4 trunk_1 24 4 trunk_2 24 24 r0 6 10 r1 12 12 r2 18 16 r3 20 20
                    o0 8 22 o1 14 6 o2 22 8 o3 6 18} {
  set inst [$block findInst $name]
  $inst setLocation [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach name {trunk_0 trunk_1 trunk_2} {
  [$block findInst $name] setDoNotTouch 1
}
create_ndr -name clock_trunk -width "M6 *3 M7 *3" -spacing {*2}
foreach name {clock_trunk_a clock_trunk_b} {
  set net [$block findNet $name]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net $name
  $net setDoNotTouch 1
}
set_routing_layers -signal M2-M7
global_route
detailed_route -droute_end_iter 5

# Remove the other nets' wires, hold the trunk, route again
set others {n0 n1 n2 n3 d0 d1 d2 d3 ck}
foreach name $others {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set nets [eco_trunk_nets $block [dict create]]
if { [lsort [lmap net $nets { $net getName }]] ne {clock_trunk_a clock_trunk_b} } {
  error "eco-trunk-route: held [lmap net $nets { $net getName }], not the two trunk nets"
}
set states [lmap net $nets { eco_wire_shapes $net }]
set holds {}
foreach net $nets state $states {
  lappend holds [eco_hold_net $net $state]
}
set report [file join $::env(CHECK_BUILD) eco_trunk_route_drc.rpt]
file mkdir [file dirname $report]
file delete -force $report
detailed_route -droute_end_iter 5 -output_drc $report
eco_check_trunk $holds $states

# Judge the result
set failures {}
set markers 0
if { [file exists $report] } {
  set fh [open $report r]
  while { [gets $fh line] >= 0 } {
    if { [string match "violation type:*" [string trim $line]] } {
      incr markers
    }
  }
  close $fh
}
if { $markers > 0 } {
  lappend failures "$markers router violations"
}
foreach net $nets {
  if { [$net isSpecial] || ![$net isDoNotTouch] || [llength [$net getITerms]] != 2
       || [$net getNonDefaultRule] eq "NULL" } {
    lappend failures "[$net getName] not restored"
  }
}
foreach name $others {
  if { [llength [eco_wire_shapes [$block findNet $name]]] == 0 } {
    lappend failures "$name not routed again"
  }
}
foreach name {trunk_0 trunk_1 trunk_2} {
  if { ![[$block findInst $name] isDoNotTouch] } {
    lappend failures "$name lost its do-not-touch mark"
  }
}
if { [llength [lsearch -all [lmap net [$block getNets] { $net getName }] eco_trunk_hold_*]] > 0 } {
  lappend failures "hold nets left behind"
}
if { [llength $failures] > 0 } {
  error "eco-trunk-route: FAIL [join $failures {; }]"
}
puts "eco-trunk-route: PASS 2 trunk nets held through detailed routing, [llength $others] nets routed again, 0 violations"
