# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Drop the engines' own halos before the grid is built
# The floorplan gives each engine a 4.32 um halo on its pin edge, which the
# row cutter has used by now. pdngen also ends the core straps at an
# instance halo: in run 18t the M5 straps stopped 0.5 um short of the first
# row beside the south engines, whose VSS rail then reached no strap over
# either engine and dropped 65.9%. Without the halo the straps run to the
# engines' edges, as they did beside the flow's 2.16 um halo in run 17t.
# check_floorplan.tcl keeps the pin-side keep-out from TOP_ENGINE_PIN_HALO.
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "csum_engine" && [$inst getHalo] ne "NULL" } {
    odb::dbBox_destroy [$inst getHalo]
    incr dropped
  }
}
puts "pdn: $dropped engine halos dropped"

# Build the core grid
# The lower grid is cut around the engines, which carry their own up to M6.
# M7 runs over everything and lands on the engines' M6 pins, every 4.032 um
# (63 M7 tracks). Run 17t missed the top's IR share on VSS by 0.13 points at
# u_engine_0 with half as many, while signals took 2.6% of M7's tracks, and
# M7 and its vias carried about a third of the drop in trial 16. The engine
# columns stand 66 M7 pitches apart, which leaves
# an 11.448 um channel, and the offset puts a VSS and VDD pair of M7 across
# the middle of every engine, where the top's analysis feeds it
# and where run 14's worst drop sat 1.0 to 1.3 um from the nearest strap of
# its rail. The offset also keeps every strap off the 1 um between an
# engine's pins and its outline, because pdngen draws the top's M6 into the
# engine to reach a strap there.
# M8 and M9 carry only power and take the bumps. 1.6 um is the widest strap
# that has passed the deck on them. M8 is spaced at the 1 um that the LEF
# asks of straps that wide, for 8% more metal. M9 keeps its place under the
# bumps.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 4.032
set m7_offset 1.604
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts for the deck's via rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Check that an M7 pair crosses the middle of every engine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr { double([[$block getCoreArea] xMin]) / $dbu }]
set pair_middle [expr { $core_left + $m7_offset + $m7_width + $m7_spacing / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "csum_engine" } {
    continue
  }
  set bbox [$inst getBBox]
  set middle [expr { ([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu }]
  set steps [expr { round(($middle - $pair_middle) / $m7_pitch) }]
  set miss [expr { $middle - $pair_middle - $steps * $m7_pitch }]
  if { abs($miss) > 0.1 } {
    error [format "pdn: the M7 pairs miss the middle of %s by %.3f um" [$inst getName] $miss]
  }
  puts [format "pdn: M7 pair %.3f um from the middle of %s" $miss [$inst getName]]
}

# Land M7 on the engines' M6 supply pins
define_pdn_grid -name engines -voltage_domains CORE -macro -cells csum_engine \
  -grid_over_boundary -halo [lrepeat 4 0]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reach the reorder banks' M4 supply pins from their own M5 straps
# A bank is 8.36 um wide and caught a single M5 pair of the core grid, which
# carried all of its current, so each bank gets a pair every 1.08 um.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
