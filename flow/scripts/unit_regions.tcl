# Unit regions at the west end

# Hold the ingress ports in the west column, and the crossbar's port stages,
# the dispatch and the AXI4-Lite slave at the strip's west end between them
# Global placement here is not timing driven, and in run 23 the store's
# 5,104 entry bits filled the strip and pushed the dispatch to its east end,
# 480 um from the ingress registers that its grant loads: repair started at
# -1,779 ps on that path, and -982 ps remained on the AXI4-Lite read data,
# whose slave had been spread over the west column and the strip. With only
# the dispatch and the slave held (run 24's first placement), the ingress
# ports followed the crossbar's registers along the whole strip, and the
# grant crossed it twice (-1,598 ps). With the ports held too, the crossbar's
# port stages sat 120 to 250 um into the strip, so that the two ports' head
# beats and both spines, 2,552 wires, ran side by side there, and global
# routing overflowed by 65,673 over x = 100 to 250 um (run 24). Each ingress
# gets the half of the west column beside its pins; the port stages, the
# dispatch and the slave get boxes in the strip's middle band, in that order
# from the west, clear of the engines' input bands, so that only the spines
# run east.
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
set x0 [expr { [[$block getCoreArea] xMin] + int($::env(TOP_WEST_COLUMN) * $dbu) }]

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

# Strip boxes, west to east: name, instance pattern, width in um
foreach {name pattern width} $::env(TOP_UNIT_REGIONS) {
  set x1 [expr { $x0 + int($width * $dbu) }]
  unit_region $name $pattern [list $x0 $y0 $x1 $y1]
  set x0 $x1
}

# West column halves, split at the strip's middle: name, pattern, north or south
set core [$block getCoreArea]
set column_x1 [expr { [$core xMin] + int($::env(TOP_WEST_COLUMN) * $dbu) }]
set middle [expr { ($y0 + $y1) / 2 }]
foreach {name pattern half} $::env(TOP_PORT_REGIONS) {
  switch $half {
    north { set box [list [$core xMin] $middle $column_x1 [$core yMax]] }
    south { set box [list [$core xMin] [$core yMin] $column_x1 $middle] }
    default { error "unit regions: $name is in half $half, not north or south" }
  }
  unit_region $name $pattern $box
}
