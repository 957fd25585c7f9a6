# AXI4-Lite register region

# Keep clk_lite's registers in the strip
# Left free, the placer put 12 of the AXI4-Lite slave's address registers in
# the southwest corner beside their pins, 300 um from the rest of clk_lite's
# 244 registers, and the tree builder reached them through one long branch
# (run 18t): they were clocked at up to 639.8 ps against 476.1 ps for the read
# data registers, 163.7 ps of skew against 100. Every register on the clock
# mux's output is put in a region over the strip, so that the tree stays
# compact; the pins' long wires then count in the port budgets, which leave
# over 1,100 ps of the 1,882 ps period. The forwarded clock s_axil_aclk gets a
# run of its own to the pins (clock_trunk.tcl). Like the crossbar regions, the
# region guides global placement only and is dropped before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { int($::env(TOP_ENGINE_PIN_HALO) * $dbu) }]
set core [$block getCoreArea]

# The strip between the engines' pin halos and the two columns
set strip_bottom [$core yMin]
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "csum_engine" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set strip_top [expr { min($strip_top, [$box yMin] - $halo) }]
  } else {
    set strip_bottom [expr { max($strip_bottom, [$box yMax] + $halo) }]
  }
}
# Keep clear of the crossbar bands in front of the engines' pins
set band [expr { int($::env(TOP_ENGINE_BAND) * $dbu) }]
set strip_bottom [expr { $strip_bottom + $band }]
set strip_top [expr { $strip_top - $band }]
set left [expr { [$core xMin] + int($::env(TOP_WEST_COLUMN) * $dbu) }]
set right [expr { [$core xMax] - int($::env(TOP_EAST_COLUMN) * $dbu) }]
if { $strip_top - $strip_bottom < 20 * $dbu } {
  error "lite region: strip from [expr { double($strip_bottom) / $dbu }] to [expr { double($strip_top) / $dbu }] um"
}

# The registers on the clock mux's output
set mux [$block findInst u_clock_divider/u_clock_mux]
if { $mux eq "NULL" } {
  error "lite region: no u_clock_divider/u_clock_mux"
}
set lite_net [[$mux findITerm Y] getNet]
set region [odb::dbRegion_create $block lite_registers]
odb::dbBox_create $region $left $strip_bottom $right $strip_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region lite_registers]
set count 0
set skipped 0
foreach iterm [$lite_net getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
    continue
  }
  if { [$inst getGroup] ne "NULL" } {
    incr skipped
    continue
  }
  $group addInst $inst
  incr count
}
if { $count < 100 } {
  error "lite region: only $count registers on [$lite_net getName]"
}
puts [format "lite region: %d clk_lite registers in %.1f x %.1f um (%d already in a crossbar region)" \
  $count [expr { double($right - $left) / $dbu }] [expr { double($strip_top - $strip_bottom) / $dbu }] $skipped]
