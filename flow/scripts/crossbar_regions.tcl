# Crossbar output regions

# Keep each engine's input drivers in the strip band in front of its pins
# The crossbar's output muxes take their data from the ingress registers on
# the west edge and their selects from the strip. Left free, the placer put
# some of engine 2's muxes in the southwest corner beside their data, 470 um
# from the engine's pins, and the last wire to the pin was left with 407 ps
# of slew (run 14). A driver whose loads sit on one engine only is put in a
# region that spans that engine's width and the strip band next to its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { int($::env(TOP_ENGINE_BAND) * $dbu) }]
set halo [expr { int($::env(TOP_ENGINE_PIN_HALO) * $dbu) }]

set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "csum_engine" } {
    lappend engines $inst
  }
}

set drivers [dict create]
foreach engine $engines {
  set box [$engine getBBox]

  # Face the band toward the pins
  if { [$engine getOrient] eq "MX" } {
    set y1 [expr { [$box yMin] - $halo }]
    set y0 [expr { $y1 - $band }]
  } else {
    set y0 [expr { [$box yMax] + $halo }]
    set y1 [expr { $y0 + $band }]
  }
  set name [$engine getName]
  set region [odb::dbRegion_create $block ${name}_inputs]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_inputs]

  # Collect drivers that serve this engine alone
  set count 0
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver ""
    set shared 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { [$other isOutputSignal] } {
        set driver $inst
      } elseif { [[$inst getMaster] isBlock] && $inst ne $engine } {
        set shared 1
      }
    }
    if { $driver eq "" || $shared || [llength [$net getBTerms]] } {
      continue
    }
    set master [[$driver getMaster] getName]
    if { [string match TIE* $master] || [dict exists $drivers [$driver getName]] } {
      continue
    }
    dict set drivers [$driver getName] $name
    $group addInst $driver
    incr count
  }
  puts [format "crossbar regions: %s, %d drivers in %.1f x %.1f um" $name $count \
    [expr { double([$box xMax] - [$box xMin]) / $dbu }] [expr { double($y1 - $y0) / $dbu }]]
}

# Hold each engine's store over that engine's input pins
# Left free, the four stores packed at the placer's target density between
# x = 165 and 350 um, pulled toward the spines' west end, and global routing
# overflowed over x = 120 to 240 um, in the strip and in engine 1's pin edge
# (run 26: H 36,630 and V 38,141 after 5 rounds), while the strip east of
# 350 um stayed almost empty. Each engine's store entries, the logic that
# loads them and the rest of its beat select get a region over the span of
# that engine's input pins, in the half of the strip on the engine's side.
proc crossbar_sequential { inst } {
  set master [[$inst getMaster] getName]
  foreach prefix {DFF SDF ICG DLL DHL} {
    if { [string match ${prefix}* $master] } {
      return 1
    }
  }
  return 0
}

proc crossbar_engine_index { name } {
  if { [regexp {^u_crossbar/g_engine\\?\[(\d+)\\?\]} $name -> index] } {
    return $index
  }
  return -1
}

set north_edge {}
set south_edge {}
foreach engine $engines {
  if { [$engine getOrient] eq "MX" } {
    lappend north_edge [[$engine getBBox] yMin]
  } else {
    lappend south_edge [[$engine getBBox] yMax]
  }
}
set strip_middle [expr { ([tcl::mathfunc::max {*}$south_edge] + [tcl::mathfunc::min {*}$north_edge]) / 2 }]

# Leave a band along the strip's middle to the clock trunk
# The trunk runs east along the strip's middle (clock_trunk.tcl) on M6 only,
# where its rule takes two tracks. In run 28 the east stores, held over their
# pins from the band in front of them to the strip's middle, met beside it,
# and global routing found no M6 tracks for its east branch in 125 tiles
# after 5 rounds (12 in run 26, whose east stores were free). The store boxes
# stop TOP_TRUNK_BAND / 2 short of the middle on each side. A placement
# blockage over the band stopped global placement: the placer counted its
# 786 um2 as fixed area in every region, and the dispatch's box read 2,326%
# utilization (GPL-0301). Cells outside the stores may still stand in it.
set trunk_half [expr { int($::env(TOP_TRUNK_BAND) * $dbu / 2) }]
set store_margin [expr { int(5.0 * $dbu) }]
set store_boxes [dict create]
set store_cells [dict create]

foreach engine $engines {
  set name [$engine getName]
  regexp {(\d+)$} $name -> index
  set box [$engine getBBox]

  # Start from the drivers of the engine's inputs and span their pins
  set queue {}
  set pin_x0 ""
  set pin_x1 ""
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" || ![string match u_crossbar/* [$driver getName]] } {
      continue
    }
    lappend queue $driver
    set x [[$iterm getBBox] xCenter]
    if { $pin_x0 eq "" || $x < $pin_x0 } { set pin_x0 $x }
    if { $pin_x1 eq "" || $x > $pin_x1 } { set pin_x1 $x }
  }
  if { $pin_x0 eq "" } {
    error "crossbar regions: no crossbar driver at $name"
  }

  # Face the box toward the engine, from its input band to the strip's middle
  set x0 [expr { max([$box xMin], $pin_x0 - $store_margin) }]
  set x1 [expr { min([$box xMax], $pin_x1 + $store_margin) }]
  if { [$engine getOrient] eq "MX" } {
    set y0 [expr { $strip_middle + $trunk_half }]
    set y1 [expr { [$box yMin] - $halo - $band }]
  } else {
    set y0 [expr { [$box yMax] + $halo + $band }]
    set y1 [expr { $strip_middle - $trunk_half }]
  }
  dict set store_boxes $name [list $x0 $y0 $x1 $y1]

  # Walk back through the select and the entries to the spine and the dispatch
  # A register of this engine's store is taken and walked through its D
  # input only; any other register ends the walk.
  set seen [dict create]
  while { [llength $queue] } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sequential [crossbar_sequential $inst]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { $sequential && [[$iterm getMTerm] getName] ne "D" } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { ![$other isOutputSignal] } {
          continue
        }
        set driver [$other getInst]
        set driver_name [$driver getName]
        if { [dict exists $seen $driver_name] || [[$driver getMaster] isBlock]
             || ![string match u_crossbar/* $driver_name] } {
          continue
        }
        dict set seen $driver_name 1
        if { [crossbar_sequential $driver] && [crossbar_engine_index $driver_name] != $index } {
          continue
        }
        if { [$driver getGroup] eq "NULL" } {
          dict lappend store_cells $driver_name $name
        }
        lappend queue $driver
      }
    }
  }
}

# Group the cells that one engine's walk reaches
# Cells that several walks reach, such as the spines' own buffers, stay free.
# A store's box stops at the unit boxes in the strip: where the two overlapped,
# the placer diverged at iteration 690 as the spine stage's box overflowed.
set core_x0 [[$block getCoreArea] xMin]
foreach engine $engines {
  set name [$engine getName]
  if { $name ni $::env(TOP_STORE_REGIONS) } {
    continue
  }
  lassign [dict get $store_boxes $name] x0 y0 x1 y1
  foreach {unit pattern west width} $::env(TOP_UNIT_REGIONS) {
    set unit_x0 [expr { $core_x0 + int($west * $dbu) }]
    set unit_x1 [expr { $unit_x0 + int($width * $dbu) }]
    if { $unit_x0 <= $x0 && $x0 < $unit_x1 } {
      set x0 $unit_x1
    }
    if { $unit_x0 < $x1 && $x1 <= $unit_x1 } {
      set x1 $unit_x0
    }
  }
  set region [odb::dbRegion_create $block ${name}_store_units]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_store_units]
  set count 0
  dict for {cell owners} $store_cells {
    if { $owners eq [list $name] } {
      $group addInst [$block findInst $cell]
      incr count
    }
  }
  puts [format "crossbar regions: %s store, %d cells in %.1f x %.1f um at (%.1f, %.1f)" $name $count \
    [expr { double($x1 - $x0) / $dbu }] [expr { double($y1 - $y0) / $dbu }] \
    [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }]]
}
