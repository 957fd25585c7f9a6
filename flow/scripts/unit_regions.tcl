# Unit regions in the strip and the west column

# Hold the ingress ports and the dispatch in the west column, the crossbar's
# port stages at the strip's west end and the AXI4-Lite slave east of the
# west engines' input pins
# Global placement here is not timing driven, and in run 23 the store's
# 5,104 entry bits filled the strip and pushed the dispatch to its east end,
# 480 um from the ingress registers that its grant loads. With the ports
# free, they followed the crossbar's registers along the strip (run 24), and
# with the port stages free, the head beats and both spines ran side by side
# into the strip, so global routing overflowed by 65,673 (run 24). With the
# dispatch and the slave at the strip's west end too, the west engines'
# stores were pushed east of most of their pins, and their entries' outputs
# ran back west beside the spines: over 3,000 nets crossed x = 140 um, and
# global routing overflowed by 74,771 there (runs 26 and 27).
# crossbar_release.tcl drops these regions before the first legalization, as
# it does the crossbar's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the strip between the engine rows
set north {}
set south {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "csum_engine" } {
    continue
  }
  if { [$inst getOrient] eq "MX" } {
    lappend north [[$inst getBBox] yMin]
  } else {
    lappend south [[$inst getBBox] yMax]
  }
}
if { [llength $north] != 2 || [llength $south] != 2 } {
  error "unit regions: expected two engines in each row"
}
set halo [expr { int(($::env(TOP_ENGINE_PIN_HALO) + $::env(TOP_ENGINE_BAND)) * $dbu) }]
set y0 [expr { [tcl::mathfunc::max {*}$south] + $halo }]
set y1 [expr { [tcl::mathfunc::min {*}$north] - $halo }]

# Put every cell whose name matches a pattern in an inclusive region of one
# box, but for cells that the crossbar regions already hold
proc unit_region { name pattern box } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block ${name}_units]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_units]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]
         && [$inst getGroup] eq "NULL" } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    error "unit regions: no cells match $pattern"
  }
  lassign $box x0 y0 x1 y1
  puts [format "unit regions: %s, %d cells in %.1f x %.1f um at (%.1f, %.1f)" $name $count \
    [expr { double($x1 - $x0) / $dbu }] [expr { double($y1 - $y0) / $dbu }] \
    [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }]]
}

# Strip boxes: name, instance pattern, west edge and width in um
set core [$block getCoreArea]
foreach {name pattern west width} $::env(TOP_UNIT_REGIONS) {
  set box_x0 [expr { [$core xMin] + int($west * $dbu) }]
  set box_x1 [expr { $box_x0 + int($width * $dbu) }]
  unit_region $name $pattern [list $box_x0 $y0 $box_x1 $y1]
}

# West column: name, pattern, and north end, south end or middle
set column_x1 [expr { [$core xMin] + int($::env(TOP_WEST_COLUMN) * $dbu) }]
set middle [expr { ($y0 + $y1) / 2 }]
set middle_half [expr { int($::env(TOP_COLUMN_MIDDLE) * $dbu / 2) }]
foreach {name pattern part} $::env(TOP_PORT_REGIONS) {
  switch $part {
    north { set box [list [$core xMin] [expr { $middle + $middle_half }] $column_x1 [$core yMax]] }
    south { set box [list [$core xMin] [$core yMin] $column_x1 [expr { $middle - $middle_half }]] }
    middle { set box [list [$core xMin] [expr { $middle - $middle_half }] $column_x1 [expr { $middle + $middle_half }]] }
    default { error "unit regions: $name is in part $part, not north, south or middle" }
  }
  unit_region $name $pattern $box
}
