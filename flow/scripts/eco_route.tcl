# ECO: detailed routing of the changed nets, with the clock trunk held
#
# Sourced by eco_repair.tcl on a database that was routed in detail, after
# the changed nets have been routed again globally. Reads $reroute (the nets
# routed again, by name), $results and $prefix from it.
#
# The router rips up and routes again any net in a region that it works on.
# In runs 18t and 19t it changed 6 and 10 of the clock trunk's nets, which
# carry a non-default rule and are marked do not touch, and left one of them
# open each time. For its run every trunk net is made special: its wire is
# copied into special wires, which the router reads as fixed shapes and does
# not write back. The router still reads a special net's global route guides
# and stops when they reach no pin (DRT-0218), so the held nets' guides are
# removed; they keep their wires, and no later step reads their guides. The
# special wires are removed afterwards, and each trunk wire is compared with
# its state before the router; a changed wire stops the ECO.

# The nets to hold
# Every net that carries a non-default rule, or is a clock net marked do not
# touch (the trunk's delay chains, which have no rule), and is not routed
# again by this ECO.
proc eco_trunk_nets { block reroute } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $reroute [$net getName]] } {
      continue
    }
    if { [$net getNonDefaultRule] ne "NULL"
         || ([$net getSigType] eq "CLOCK" && [$net isDoNotTouch]) } {
      if { [$net getWire] eq "NULL" } {
        error "eco: trunk net [$net getName] has no wire to hold"
      }
      lappend nets $net
    }
  }
  return $nets
}

# A wire's shapes, in order: each segment's layer and rectangle, each via's
# name and origin
proc eco_wire_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set shapes {}
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_itr begin $wire
  while { [$path_itr getNextPath $path] } {
    while { [$path_itr getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $path_itr
  return $shapes
}

# Copy a net's wire into special wires, shape by shape
# Segments keep their drawn rectangle (ends cut square, since the rectangle
# already holds the extension); vias keep their origin.
proc eco_hold_net { net shapes } {
  if { [llength $shapes] == 0 } {
    error "eco: trunk net [$net getName] gave no shapes to hold"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if { [lindex $shape 0] eq "via" } {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      lassign $shape - layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
  return [llength $shapes]
}

# Release the held nets and check that their wires did not change
proc eco_release_nets { nets states } {
  set changed {}
  foreach net $nets state $states {
    $net destroySWires
    $net clearSpecial
    if { [eco_wire_shapes $net] ne $state } {
      lappend changed [$net getName]
    }
  }
  return $changed
}

set trunk_nets [eco_trunk_nets $block $reroute]
set trunk_states [lmap net $trunk_nets { eco_wire_shapes $net }]
set trunk_shapes 0
foreach net $trunk_nets state $trunk_states {
  incr trunk_shapes [eco_hold_net $net $state]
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

set changed [eco_release_nets $trunk_nets $trunk_states]
if { [llength $changed] > 0 } {
  error "eco: detailed routing changed [llength $changed] held trunk nets: [join $changed {, }]"
}
puts "eco: [llength $trunk_nets] clock trunk nets released, their wires unchanged"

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
