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
