# ECO: hold the clock trunk as special wires while a router works
#
# Procedures for eco_route.tcl; tests/cases/eco_trunk_bad.tcl feeds them a
# held net whose wire changes.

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

# Release the held nets, and stop if any wire changed
proc eco_check_trunk { nets states } {
  set changed [eco_release_nets $nets $states]
  if { [llength $changed] > 0 } {
    error "eco: detailed routing changed [llength $changed] held trunk nets: [join $changed {, }]"
  }
  puts "eco: [llength $nets] clock trunk nets released, their wires unchanged"
}
