# Nets whose wire lies on their own pin away from the pin's access point
#
# Sourced by eco_route.tcl, before the ECO's router, and by
# detail_route_top.tcl, before a router that starts from a saved iteration.
# Both start from a database with wires. Needs eco_wire_shapes
# (eco_trunk.tcl).
#
# The router starts from the routed database and works window by window,
# 7 global routing cells wide, its first iteration at offset 0 and its
# next two at -2 and -5 cells. That is the router's usual schedule, taken
# from its log and run 20t's failure (the window edge at 99.750 um is 25
# windows of 7 cells of 0.57 um), not read from its source. Each window takes
# the pins that the nets' wires in it reach. A wire that reaches a pin's M2
# shape in a window that holds none of that pin's access points stops the
# router (DRT-1231, on the scan enable pin of a crossbar register in run
# 20t's routed ECO: the net ran along the pin's M2 shape across a window
# edge, 1 um from its M1 access point). The routing stage's router wrote
# such wires, since its later iterations take only windows with markers.
# Those nets are routed again from their global routes, as the routing
# stage's marker nets are. Only cells with an M2 signal pin shape can carry
# one: in ASAP7, the scan flops and XNOR2x1.
proc pin_window_point { x y origin_x origin_y step size offset } {
  set span [expr { $size * $step }]
  set kx [expr { int(floor(($x - $origin_x - $offset * $step) / double($span))) }]
  set ky [expr { int(floor(($y - $origin_y - $offset * $step) / double($span))) }]
  return [list $kx $ky]
}

proc pin_window_nets { block skip } {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  if { [llength $grid_x] < 2 || [llength $grid_y] < 2 } {
    error "pin windows: the database has no global routing cell grid"
  }
  set origin_x [lindex $grid_x 0]
  set origin_y [lindex $grid_y 0]
  set step [expr { [lindex $grid_x 1] - $origin_x }]
  if { [expr { [lindex $grid_y 1] - $origin_y }] != $step } {
    error "pin windows: the global routing cells are not square"
  }
  set size 7
  set offsets {0 -2 -5}
  set m2 [[$block getTech] findLayer M2]
  # Signal pins with M2 shapes, by master
  set m2_pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [dict exists $m2_pins $name] } {
      continue
    }
    set terms [dict create]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ne "SIGNAL" } {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] eq $m2 } {
            dict lappend terms [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    dict set m2_pins $name $terms
  }
  set flagged [dict create]
  set wires [dict create]
  foreach inst [$block getInsts] {
    set terms [dict get $m2_pins [[$inst getMaster] getName]]
    if { [dict size $terms] == 0 } {
      continue
    }
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set width [expr { [$bbox xMax] - $x0 }]
    set height [expr { [$bbox yMax] - $y0 }]
    set orient [$inst getOrient]
    if { $orient ni {R0 MX MY R180} } {
      error "pin windows: [$inst getName] has orientation $orient"
    }
    set flip_x [expr { $orient in {MY R180} }]
    set flip_y [expr { $orient in {MX R180} }]
    foreach iterm [$inst getITerms] {
      set term [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { ![dict exists $terms $term] || $net eq "NULL" || [$net isSpecial]
           || [dict exists $skip [$net getName]] || [dict exists $flagged [$net getName]]
           || [$net getNonDefaultRule] ne "NULL"
           || ([$net getSigType] eq "CLOCK" && [$net isDoNotTouch]) } {
        continue
      }
      set net_name [$net getName]
      if { ![dict exists $wires $net_name] } {
        set segments {}
        foreach shape [eco_wire_shapes $net] {
          if { [lindex $shape 0] eq "segment" && [lindex $shape 1] eq $m2 } {
            lappend segments [lrange $shape 2 5]
          }
        }
        dict set wires $net_name $segments
      }
      # Access points, placed
      set points {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] px py
        if { $flip_x } { set px [expr { $width - $px }] }
        if { $flip_y } { set py [expr { $height - $py }] }
        lappend points [list [expr { $x0 + $px }] [expr { $y0 + $py }]]
      }
      foreach box [dict get $terms $term] {
        lassign $box bx0 by0 bx1 by1
        if { $flip_x } { lassign [list [expr { $width - $bx1 }] [expr { $width - $bx0 }]] bx0 bx1 }
        if { $flip_y } { lassign [list [expr { $height - $by1 }] [expr { $height - $by0 }]] by0 by1 }
        set px0 [expr { $x0 + $bx0 }]
        set py0 [expr { $y0 + $by0 }]
        set px1 [expr { $x0 + $bx1 }]
        set py1 [expr { $y0 + $by1 }]
        foreach segment [dict get $wires $net_name] {
          lassign $segment sx0 sy0 sx1 sy1
          if { $sx0 >= $px1 || $sx1 <= $px0 || $sy0 >= $py1 || $sy1 <= $py0 } {
            continue
          }
          # The part of the pin that the wire covers
          set ox0 [expr { max($sx0, $px0) }]
          set oy0 [expr { max($sy0, $py0) }]
          set ox1 [expr { min($sx1, $px1) }]
          set oy1 [expr { min($sy1, $py1) }]
          foreach offset $offsets {
            set held {}
            foreach point $points {
              lappend held [pin_window_point {*}$point $origin_x $origin_y $step $size $offset]
            }
            lassign [pin_window_point $ox0 $oy0 $origin_x $origin_y $step $size $offset] kx0 ky0
            lassign [pin_window_point $ox1 $oy1 $origin_x $origin_y $step $size $offset] kx1 ky1
            for { set kx $kx0 } { $kx <= $kx1 } { incr kx } {
              for { set ky $ky0 } { $ky <= $ky1 } { incr ky } {
                if { [lsearch -exact $held [list $kx $ky]] < 0 } {
                  dict set flagged $net_name $net
                }
              }
            }
          }
        }
      }
    }
  }
  return $flagged
}
