# Floorplan and scan check

source $::env(SCRIPTS_DIR)/util.tcl

set design $::env(DESIGN_NAME)
set database $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
puts "check $design: $database"
if { ![file exists $database] } {
  error "check $design: missing $database"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc expect { name condition detail } {
  if { [uplevel 1 [list expr $condition]] } {
    puts "  pass  $name: $detail"
  } else {
    puts "  FAIL  $name: $detail"
    incr ::failures
  }
}

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

# Targets from the specification
set utilization_target 54.0
set utilization_tolerance 3.0
set max_channel 12.0
set min_keep_out 2.0
if { $design eq "csum_engine" } {
  set top_layer M6
} else {
  set top_layer M7
  set west_column $::env(TOP_WEST_COLUMN)
  set east_column $::env(TOP_EAST_COLUMN)
}

# Flow settings
puts "check: flow settings"
if { $design eq "csum_engine" } {
  expect "utilization setting" {$::env(CORE_UTILIZATION_TARGET) == $utilization_target} \
    "CORE_UTILIZATION_TARGET $::env(CORE_UTILIZATION_TARGET), target $utilization_target"
}
expect "top routing layer" {$::env(MAX_ROUTING_LAYER) eq $top_layer} \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target $top_layer"
expect "macro keep-out setting" \
  {min($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y)) >= $min_keep_out} \
  "MACRO_ROWS_HALO $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um, at least $min_keep_out"

# Utilization over the core, macros counted
puts "check: utilization"
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr { 100 * $used / $core_area }]
set outline [format "%.1f%% of %.0f um2 (%.2f x %.2f um)" \
  $utilization $core_area [microns [$core dx]] [microns [$core dy]]]
if { $design eq "csum_engine" } {
  expect "utilization" {abs($utilization - $utilization_target) <= $utilization_tolerance} \
    [format "%s, target %.0f +/- %.0f points" $outline $utilization_target $utilization_tolerance]
} else {
  expect "aspect ratio" {abs([$die dx] - 2 * [$die dy]) <= 0.02 * [$die dx]} \
    "die [microns [$die dx]] x [microns [$die dy]] um, target 2:1; utilization $outline"
}

# Macro keep-outs: no row within the halo
# Rows are cut around each macro, so the legalizer keeps every cell out. Cells
# that global placement left inside a halo are only counted here.
puts "check: macro keep-outs"
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr { [$box xMin] - $halo_x }]
  set right [expr { [$box xMax] + $halo_x }]
  set bottom [expr { [$box yMin] - $halo_y }]
  set top [expr { [$box yMax] + $halo_y }]

  # The top's engines keep TOP_ENGINE_PIN_HALO on their pin edge: their own
  # halo, which cut the rows, is dropped before the power grid
  if { [[$inst getMaster] getName] eq "csum_engine" && [info exists ::env(TOP_ENGINE_PIN_HALO)] } {
    set pin_side [expr { round($::env(TOP_ENGINE_PIN_HALO) * $dbu) }]
    if { [$inst getOrient] eq "MX" } {
      set bottom [expr { [$box yMin] - $pin_side }]
    } else {
      set top [expr { [$box yMax] + $pin_side }]
    }
  }

  # Take the macro's own halo where it has one
  set halo [$inst getHalo]
  if { $halo ne "NULL" } {
    set left [expr { [$box xMin] - [$halo xMin] }]
    set right [expr { [$box xMax] + [$halo xMax] }]
    set bottom [expr { [$box yMin] - [$halo yMin] }]
    set top [expr { [$box yMax] + [$halo yMax] }]
  }
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $right && [$row_box xMax] > $left \
           && [$row_box yMin] < $top && [$row_box yMax] > $bottom } {
      incr rows
    }
  }
  set intruders 0
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set x [expr { $x + [[$cell getMaster] getWidth] / 2 }]
    set y [expr { $y + [[$cell getMaster] getHeight] / 2 }]
    if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
      incr intruders
    }
  }
  expect "keep-out [$inst getName]" {$rows == 0} \
    "$rows rows inside the halo ($intruders unlegalized cells there)"
}

# Pins: edge and position of every signal pin
proc pin_place { bterm } {
  set die [$::block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set reach $::dbu
  set edge inside
  if { $y >= [$die yMax] - $reach } {
    set edge north
  } elseif { $y <= [$die yMin] + $reach } {
    set edge south
  } elseif { $x <= [$die xMin] + $reach } {
    set edge west
  } elseif { $x >= [$die xMax] - $reach } {
    set edge east
  }
  set layer [[$box getTechLayer] getName]
  return [list $edge [microns $x] [microns $y] $layer]
}

puts "check: pins"
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if { ![llength [$bterm getBPins]] } {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_place $bterm] edge x y layer
  if { $design eq "csum_engine" } {
    set wanted north
    set span [list 0 $die_width]
    if { $name eq "clk" } {
      set span [list [expr { $die_width / 2 - 1 }] [expr { $die_width / 2 + 1 }]]
    }
  } else {
    switch -glob $name {
      tx_axis_* { set wanted west ; set span [list [expr { $die_height / 2 }] $die_height] }
      rx_axis_* { set wanted west ; set span [list 0 [expr { $die_height / 2 }]] }
      tx_res_* { set wanted east ; set span [list [expr { $die_height / 2 }] $die_height] }
      rx_res_* { set wanted east ; set span [list 0 [expr { $die_height / 2 }]] }
      s_axil_* { set wanted south ; set span [list 0 [expr { [microns [$core xMin]] + $::west_column }]] }
      scan_* { set wanted south ; set span [list [expr { [microns [$core xMax]] - $::east_column }] $die_width] }
      clk { set wanted southwest ; set span {} }
      rst_n { set wanted south ; set span [list [expr { $die_width / 2 - 2 }] [expr { $die_width / 2 + 2 }]] }
      default { set wanted unknown ; set span {} }
    }
  }
  if { $wanted eq "southwest" } {
    set good [expr { $x <= 20 && $y <= 20 }]
  } else {
    set position [expr { $edge in {north south} ? $x : $y }]
    set good [expr { $edge eq $wanted && $position >= [lindex $span 0] \
                       && $position <= [lindex $span 1] }]
  }
  if { !$good } {
    lappend misplaced "$name on $edge at ([format %.2f $x], [format %.2f $y]), wanted $wanted"
  }
  if { [string index $layer 1] > [string index $top_layer 1] } {
    lappend misplaced "$name on $layer, above $top_layer"
  }
}
foreach line [lrange $misplaced 0 9] {
  puts "        $line"
}
expect "pin sides" {[llength $misplaced] == 0} \
  "[expr { $signal_pins - [llength $misplaced] }] of $signal_pins signal pins where planned"

# Supply pins on the partition's top layer
if { $design eq "csum_engine" } {
  set supply_layers {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  expect "supply pin layers" {$supply_layers eq "M6"} "[join $supply_layers {, }], target M6"
}

# Macro orientation and channels
puts "check: macros"
proc by_x { a b } {
  return [expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }]
}
if { $design eq "csum_engine" } {
  set row [lsort -command by_x $macros]
  set orientations {}
  set masters {}
  foreach inst $row {
    lappend orientations [$inst getOrient]
    lappend masters [[$inst getMaster] getName]
  }
  expect "macro row" \
    {$masters eq "fakeram7_64x256 fakeram7_64x256 fakeram7_64x256 fakeram7_64x256 fakeram_256x64"} \
    "west to east: $masters"
  expect "facing pairs" {$orientations eq "MY R0 MY R0 R0"} "orientations $orientations"
  set bottoms {}
  foreach inst $row {
    lappend bottoms [[$inst getBBox] yMin]
  }
  set lowest [microns [tcl::mathfunc::min {*}$bottoms]]
  set highest [microns [tcl::mathfunc::max {*}$bottoms]]
  expect "row on the south edge" {$highest - [microns [$core yMin]] < 0.27} \
    "macro bottoms from $lowest to $highest um, core from [microns [$core yMin]] um"
  foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set channel [microns [expr { [[[lindex $row $east] getBBox] xMin] - [[[lindex $row $west] getBBox] xMax] }]]
    puts "        pin channel $pair: [format %.2f $channel] um"
  }
} else {
  set engines {}
  set regfiles {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      csum_engine { lappend engines $inst }
      fakeregfile_128x64 { lappend regfiles $inst }
    }
  }
  expect "macro count" {[llength $engines] == 4 && [llength $regfiles] == 4} \
    "[llength $engines] engines, [llength $regfiles] reorder register files"
  set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set wrong {}
  foreach inst $engines {
    set north [expr { [[$inst getBBox] yMin] > $middle }]
    set wanted [expr { $north ? "MX" : "R0" }]
    if { [$inst getOrient] ne $wanted } {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  expect "engine orientation" {[llength $wrong] == 0} "north row MX, south row R0 [join $wrong {, }]"
  foreach row_name {north south} {
    set row {}
    foreach inst $engines {
      if { ([[$inst getBBox] yMin] > $middle) == ($row_name eq "north") } {
        lappend row $inst
      }
    }
    set row [lsort -command by_x $row]
    if { [llength $row] != 2 } {
      expect "$row_name channel" 0 "[llength $row] engines in the row"
      continue
    }
    set channel [microns [expr { [[[lindex $row 1] getBBox] xMin] - [[[lindex $row 0] getBBox] xMax] }]]
    expect "$row_name channel" {$channel <= $max_channel} \
      [format "%.2f um between %s and %s, at most %.0f" $channel \
         [[lindex $row 0] getName] [[lindex $row 1] getName] $max_channel]
  }
  set outside 0
  foreach inst $regfiles {
    if { [microns [[$inst getBBox] xMin]] < [microns [$core xMax]] - $::east_column } {
      incr outside
    }
  }
  expect "reorder column" {$outside == 0} "$outside register files outside the east column"
}

# Scan: every flop a scan flop
puts "check: scan"
set flops 0
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if { ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  incr flops
  if { ![string match SDFH* [$master getName]] } {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
expect "scan flops" {$flops > 0 && [llength $plain] == 0} \
  "[expr { $flops - [llength $plain] }] of $flops flops are SDFH [lrange $plain 0 4]"

# Threshold voltage mix
puts "check: cells"
set counts [dict create L 0 R 0 SL 0]
set ties 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] } {
    dict incr counts $vt
  }
  if { [string match TIE* $master] } {
    incr ties
  }
}
set logic [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
set slvt_share [expr { 100.0 * [dict get $counts SL] / max(1, $logic) }]
puts "        [llength $cells] cells ($ties ties, $flops flops), [llength $macros] macros"
puts "        LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL]"
expect "SLVT share" {$slvt_share <= 28.0} [format "%.1f%% of cells, at most 28%%" $slvt_share]

if { $failures } {
  error "check $design: $failures checks failed"
}
puts "check $design: all checks passed"
