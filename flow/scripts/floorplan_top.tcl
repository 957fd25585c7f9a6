# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

# Find the macros
set engines {}
set reorder {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    csum_engine { lappend engines $inst }
    fakeregfile_128x64 { lappend reorder $inst }
  }
}
set by_name {apply {{a b} { string compare [$a getName] [$b getName] }}}
set engines [lsort -command $by_name $engines]
set reorder [lsort -command $by_name $reorder]
if { [llength $engines] != 4 || [llength $reorder] != 4 } {
  error "floorplan: expected 4 engines and 4 register files, found [llength $engines] and [llength $reorder]"
}

# Place the engines facing the strip
# Engines 0 and 2 form the north row, mirrored so that their pins face south;
# engines 1 and 3 form the south row in R0 with their pins north.
set engine_width [expr { double([[[lindex $engines 0] getMaster] getWidth]) / $dbu }]
set engine_height [expr { double([[[lindex $engines 0] getMaster] getHeight]) / $dbu }]
set west_x [expr { $core_left + $::env(TOP_WEST_COLUMN) }]
set east_x [expr { $west_x + $engine_width + $::env(TOP_CHANNEL) }]
set north_y [expr { $core_top - $engine_height }]
foreach inst $engines x [list $west_x $west_x $east_x $east_x] \
  y [list $north_y $core_bottom $north_y $core_bottom] orientation {MX R0 MX R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Stack the reorder banks in the east column
# Transmit banks stand just north of the strip's middle and receive banks just
# south, each in R0 with its pins facing west to the retire logic.
set bank_width [expr { double([[[lindex $reorder 0] getMaster] getWidth]) / $dbu }]
set bank_height [expr { double([[[lindex $reorder 0] getMaster] getHeight]) / $dbu }]
set bank_x [expr { $core_right - $bank_width }]
set middle [expr { ($core_bottom + $core_top) / 2 }]
set gap [expr { 2 * $::env(MACRO_ROWS_HALO_Y) }]
set north_y [expr { $middle + $gap / 2 }]
set south_y [expr { $middle - $gap / 2 - $bank_height }]
foreach inst $reorder {
  if { [string match *tx* [$inst getName]] } {
    place_macro -macro_name [$inst getName] -location [list $bank_x $north_y] -orientation R0
    set north_y [expr { $north_y + $bank_height + $gap }]
  } else {
    place_macro -macro_name [$inst getName] -location [list $bank_x $south_y] -orientation R0
    set south_y [expr { $south_y - $bank_height - $gap }]
  }
}
foreach inst [concat $engines $reorder] {
  $inst setPlacementStatus FIRM
}

# Keep rows further from each engine's pin edge
# Run 17t's routing stalled in u_engine_3's 2.16 um halo, where 63 pins at a
# 0.288 um pitch met repair-buffer chains running along it on M2 and M4 (the
# global routes asked for 117% of M2's tracks there). The row cutter takes an
# instance's own halo, given in die coordinates, over the flow's. The power
# grid script drops these halos once the rows are cut, since pdngen would end
# the core straps at them too.
set side [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set pin_side [expr { round($::env(TOP_ENGINE_PIN_HALO) * $dbu) }]
foreach inst $engines {
  if { [$inst getOrient] eq "MX" } {
    odb::dbBox_create $inst $side $pin_side $side $side
  } else {
    odb::dbBox_create $inst $side $side $side $pin_side
  }
}

# Route M2 to M7, M8 and M9 carry power
set_routing_layers -signal M2-M7 -clock M4-M7

# Spread a group of pins evenly over part of one edge
proc spread_pins { names edge from to } {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  if { $edge in {west east} } {
    set layer M4
    set offset 0.012
    set pitch 0.048
    set size {0.096 0.024}
    set x [expr { $edge eq "west" ? 0 : $die_width }]
  } else {
    set layer M3
    set offset 0.009
    set pitch 0.036
    set size {0.018 0.072}
    set y [expr { $edge eq "south" ? 0 : $die_height }]
  }
  set first [expr { int(ceil(($from - $offset) / $pitch)) }]
  set last [expr { int(floor(($to - $offset) / $pitch)) }]
  set step [expr { ($last - $first) / max(1, [llength $names]) }]
  if { $step < 2 } {
    error "floorplan: [llength $names] pins do not fit on the $edge edge from $from to $to um"
  }
  set track [expr { $first + $step / 2 }]
  foreach name $names {
    set position [expr { $offset + $track * $pitch }]
    if { $edge in {west east} } {
      set y $position
    } else {
      set x $position
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    incr track $step
  }
}

# Collect the pins of each interface in port and bit order
proc interface_pins { pattern } {
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { ![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
    dict lappend buses $bus [list [expr { $bit eq "" ? 0 : $bit }] $name]
  }
  set pins {}
  dict for {bus bits} $buses {
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

# Place the pins
# Ingress on the west edge, transmit north and receive south; results on the
# east edge alike; AXI4-Lite on the south edge under the west column, scan
# under the east column; the clock at the southwest corner.
set half [expr { $die_height / 2 }]
set corner_end 6.0
spread_pins {clk} west 1.5 $corner_end

# Put the reset in the middle of the south edge
# Its port registers (tready in the west column, result valid in the east)
# take it straight from the pin, and from the corner the east ones lay 690 um
# away, 82 ps too far for the 425 ps input budget.
spread_pins {rst_n} south [expr { $die_width / 2 - 1 }] [expr { $die_width / 2 + 1 }]
spread_pins [interface_pins tx_axis_*] west [expr { $half + 1 }] [expr { $die_height - 2 }]
spread_pins [interface_pins rx_axis_*] west [expr { $corner_end + 1 }] [expr { $half - 1 }]
spread_pins [interface_pins tx_res_*] east [expr { $half + 1 }] [expr { $die_height - 2 }]
spread_pins [interface_pins rx_res_*] east 2 [expr { $half - 1 }]
spread_pins [interface_pins s_axil_*] south 2 [expr { $core_left + $::env(TOP_WEST_COLUMN) }]
spread_pins [interface_pins scan_*] south [expr { $core_right - $::env(TOP_EAST_COLUMN) }] \
  [expr { $die_width - 2 }]

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]] } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  error "floorplan: pins without a place: [lrange $unplaced 0 9]"
}
puts "floorplan: 4 engines, 4 reorder banks, [llength [$block getBTerms]] pins"

# Hold the crossbar's outputs in front of each engine
source $::env(PROJECT_ROOT)/flow/scripts/crossbar_regions.tcl

# Hold the dispatch and the AXI4-Lite slave at the strip's west end
source $::env(PROJECT_ROOT)/flow/scripts/unit_regions.tcl

# Remove the buffers of constants before the flow's tie repair
source $::env(PROJECT_ROOT)/flow/scripts/tie_buffers.tcl
