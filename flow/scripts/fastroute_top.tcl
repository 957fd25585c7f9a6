# Global routing resources of the top
# The engine's pin channels kept overflowing at the platform's 25% reserve
# for an hour of global routing. The top leaves the same 10% above M2.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Move the cells in the gap between the engines whose nets run under them
# The engines reach the core's edge, so the 1.08 um between an engine and
# the die's edge holds no row. Placement put 26 buffers of the AXI4-Lite
# ports at the south end of the gap between the south engines (x = 278 um),
# 260 um east of the ports that they serve, since the port and the slave in
# the strip leave the wire length the same anywhere in between. Their nets
# then ran under u_engine_1 in that margin on M2 (run 34), where no repeater
# can stand, at up to 790 ps of slew at SS. Each cell in a gap whose net
# lies wholly beside one engine row and reaches past an engine of that row
# goes to the mean of the net's other pins, and is legalized there with
# every other cell held. A database with routes is left as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if { [llength [$net getGuides]] > 0 || [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "csum_engine" } {
    lappend engines [$inst getBBox]
  }
}
set south_top [tcl::mathfunc::min {*}[lmap box $engines { if { [$box yMin] > [[$block getCoreArea] yMin] } { continue } ; $box yMax }]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $engines { if { [$box yMax] < [[$block getCoreArea] yMax] } { continue } ; $box yMin }]]
set moved {}
# A chain of buffers from such a cell up the gap follows it, one cell a
# round, until its net leaves the engine row.
set rounds 0
set moving [expr { !$routed }]
while { $moving && $rounds < 20 } {
  incr rounds
  set moving 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$net getTermBBox]
    if { [$box yMax] >= $south_top && [$box yMin] <= $north_bottom } {
      continue
    }
    set across 0
    foreach engine $engines {
      if { [$box xMin] < [$engine xMin] && [$box xMax] > [$engine xMax]
           && ([$box yMax] <= [$engine yMax] && [$box yMax] < $south_top
               || [$box yMin] >= [$engine yMin] && [$box yMin] > $north_bottom) } {
        set across 1
      }
    }
    if { !$across } {
      continue
    }
    # A cell in a gap lies between two engines of its row
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set in_gap 0
      foreach west $engines {
        foreach east $engines {
          if { [$west xMax] <= $x && $x < [$east xMin] && [$west yMin] == [$east yMin] } {
            set in_gap 1
          }
        }
      }
      if { !$in_gap || [$inst isFixed] || [dict exists $moved [$inst getName]] } {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst } {
          lassign [[$other getInst] getLocation] ox oy
          incr sum_x $ox
          incr sum_y $oy
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        incr sum_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
        incr sum_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
        incr count
      }
      if { $count == 0 } {
        continue
      }
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      dict set moved [$inst getName] [list [$net getName] $x $y]
      set moving 1
    }
  }
}
if { $moving } {
  error "fastroute_top: cells still move out of the gaps after $rounds rounds"
}
if { [dict size $moved] > 0 } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement -max_displacement {1000 300}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  dict for {name from} $moved {
    lassign $from net x y
    lassign [[$block findInst $name] getLocation] nx ny
    puts [format "fastroute_top: moved %s (net %s) from (%.1f, %.1f) to (%.1f, %.1f)" $name $net \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
      [expr { double($nx) / $dbu }] [expr { double($ny) / $dbu }]]
  }
}
puts "fastroute_top: [dict size $moved] cells moved out of the gaps between the engines in $rounds rounds"

# Close the die's margin beside the engines' outer edges
# The engines reach the core's edge, so the 1.08 um between an engine and
# the die's edge holds no row. Run 34's global routes took 35 nets there on
# M2, s_axil data and scan outputs among them, each for about 260 um, where
# no repeater can stand: the ECO's repair put its buffers there and the
# legalizer moved them 60 to 110 um, to the ends of the wire, which then
# read up to 790 ps of slew at SS. A routing blockage on every routing layer
# closes the band, so that these nets take the west column and the strip,
# where repair can buffer them. A region adjustment of 100% over the band
# left run 35's global routes unchanged. The ECOs source this file again,
# so a blockage that exists is not made twice.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set existing [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set bands 0
set made 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "csum_engine" } {
    continue
  }
  set box [$inst getBBox]
  set boxes {}
  if { [$box yMin] <= [$core yMin] } {
    lappend boxes [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  if { [$box yMax] >= [$core yMax] } {
    lappend boxes [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  foreach band $boxes {
    incr bands
    foreach name {M2 M3 M4 M5 M6 M7} {
      if { ![dict exists $existing [list $name {*}$band]] } {
        odb::dbObstruction_create $block [$tech findLayer $name] {*}$band
        incr made
      }
    }
  }
}
if { $bands != 4 } {
  error "fastroute_top: found $bands margin bands beside the engines, expected 4"
}
puts "fastroute_top: the die's margin beside the engines' outer edges closed in $bands bands,\
  $made routing blockages made"

# Route the clock trunk first, on its own
# Routed with every other net, the trunk's nets left M6 and M7 wherever the
# strip was full: in run 37 clock_trunk_strip_2_out ran 221 um on M4 and
# 110 um on M2 and M3, and clock_trunk_column_1_out 152 um on M2 to M5. Each
# 140 um run then took 74 to 116 ps at FF, the engines' pins were reached at
# 422 to 453 ps at SS, and the chains of cells that balance the west column
# against that wire left it 180 ps early at FF. Routed alone, the trunk keeps
# to M6 and M7 and reaches the engines' pins at 264 ps at SS (the same
# placement). So the trunk is routed first with every other net set aside,
# and then set aside itself, with its routes, while the rest is routed;
# fastroute_top_post.tcl hands it back. Only a database without routes is
# routed so.
proc trunk_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [string match clock_trunk_* $name] && ![string match clock_trunk_split_* $name]
         && [$net getSigType] eq "CLOCK" } {
      lappend nets $net
    }
  }
  return $nets
}
if { !$routed } {
  set trunk [trunk_nets $block]
  if { [llength $trunk] == 0 } {
    error "fastroute_top: no clock trunk net"
  }
  set others {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $trunk $net] < 0 } {
      $net setSpecial
      lappend others $net
    }
  }
  global_route -congestion_iterations 30
  foreach net $others {
    $net clearSpecial
  }
  foreach net $trunk {
    if { [llength [$net getGuides]] == 0 } {
      error "fastroute_top: trunk net [$net getName] has no global route"
    }
    set length 0
    set upper 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set span [expr { max([$box dx], [$box dy]) }]
      incr length $span
      if { [[$guide getLayer] getName] in {M6 M7} } {
        incr upper $span
      }
    }
    puts [format "fastroute_top: trunk net %s routed first, %.1f um of guides, %.1f um on M6 and M7" \
      [$net getName] [expr { double($length) / $dbu }] [expr { double($upper) / $dbu }]]
    $net setSpecial
  }
}
