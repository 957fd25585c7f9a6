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

# Hold a net: its shapes go to a special net of their own, and the net
# itself is emptied for the router's run
# The router reads a special net's wires as fixed shapes and writes nothing
# back to it. A special net with instance pins stops the router's writer
# (a segmentation fault in dbITerm::setAccessPoint on run 19t's routed top),
# and a special net's guides that reach no pin stop its reader (DRT-0218). So
# the shapes go to a new special net without pins (segments keep their drawn
# rectangle, vias their origin), and the held net gives up its pins, its
# wire (detached, kept whole) and its guides until it is released. Pins left
# without a net are obstructions to the router, as the special shapes over
# them are fixed.
proc eco_hold_net { net shapes } {
  if { [llength $shapes] == 0 } {
    error "eco: trunk net [$net getName] gave no shapes to hold"
  }
  set block [$net getBlock]
  set name "eco_trunk_hold_[$net getName]"
  if { [$block findNet $name] ne "NULL" } {
    error "eco: $name is taken"
  }
  set hold [odb::dbNet_create $block $name]
  $hold setSpecial
  $hold setSigType [$net getSigType]
  set swire [odb::dbSWire_create $hold ROUTED]
  foreach shape $shapes {
    if { [lindex $shape 0] eq "via" } {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      lassign $shape - layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    }
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set touched {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend touched $inst
    }
  }
  set untouch [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  set wire [$net getWire]
  $wire detach
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  return [dict create net $net hold $hold iterms $iterms bterms $bterms wire $wire \
    touched $touched untouch $untouch shapes [llength $shapes]]
}

# Release the held nets: pins, wire and marks back, the special nets gone
# Every pin is connected before any mark goes back, since the nets share
# instances. Returns the nets whose wire is not the one held.
proc eco_release_nets { holds states } {
  set changed {}
  foreach record $holds {
    set net [dict get $record net]
    set routed [$net getWire]
    if { $routed ne "NULL" } {
      if { [eco_wire_shapes $net] ne {} } {
        lappend changed [$net getName]
      }
      odb::dbWire_destroy $routed
    }
    [dict get $record wire] attach $net
    foreach iterm [dict get $record iterms] {
      $iterm connect $net
    }
    foreach bterm [dict get $record bterms] {
      $bterm connect $net
    }
  }
  foreach record $holds {
    if { [dict get $record untouch] } {
      [dict get $record net] setDoNotTouch 1
    }
    foreach inst [dict get $record touched] {
      $inst setDoNotTouch 1
    }
    odb::dbNet_destroy [dict get $record hold]
  }
  foreach record $holds state $states {
    set net [dict get $record net]
    if { [eco_wire_shapes $net] ne $state && [lsearch -exact $changed [$net getName]] < 0 } {
      lappend changed [$net getName]
    }
  }
  return $changed
}

# Release the held nets, and stop if any wire changed
proc eco_check_trunk { holds states } {
  set changed [eco_release_nets $holds $states]
  if { [llength $changed] > 0 } {
    error "eco: detailed routing changed [llength $changed] held trunk nets: [join $changed {, }]"
  }
  puts "eco: [llength $holds] clock trunk nets released, their wires unchanged"
}
