# A held clock trunk net whose wire changes while it is held
#
# Builds a small block with one clock net between two buffers, routed on M2
# and M3 through a via, marked do not touch. The net is held as eco_route.tcl
# holds the trunk; first it is released unchanged, which must pass, then it
# is held again and given a shorter wire while held, as a router that routed
# it again would, which must stop the release with the trunk check's error.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
source $::env(PROJECT_ROOT)/flow/scripts/eco_trunk.tcl

set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] eco_trunk_bad]
$block setDieArea [odb::new_Rect 0 0 20000 20000]
set master [$db findMaster BUFx4_ASAP7_75t_R]
set driver [odb::dbInst_create $block $master driver]
set load [odb::dbInst_create $block $master load]
$driver setLocation 1000 1080
$load setLocation 12000 1080
set net [odb::dbNet_create $block clock_trunk_test]
$net setSigType CLOCK
[$driver findITerm Y] connect $net
[$load findITerm A] connect $net
$net setDoNotTouch 1

# Draw the wire: M2 east, a via up, M3 north
proc draw_wire { net tech length } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint 2000 2000
  $encoder addPoint [expr { 2000 + $length }] 2000
  set via ""
  foreach candidate [$tech getVias] {
    if { [[$candidate getBottomLayer] getName] eq "M2" && [[$candidate getTopLayer] getName] eq "M3" } {
      set via $candidate
      break
    }
  }
  if { $via eq "" } {
    error "eco-trunk-bad: no M2 to M3 via in the technology"
  }
  $encoder addTechVia $via
  $encoder addPoint [expr { 2000 + $length }] 6000
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
draw_wire $net $tech 8000

# Held and released unchanged: passes
set nets [eco_trunk_nets $block [dict create]]
if { [llength $nets] != 1 } {
  error "eco-trunk-bad: [llength $nets] nets found to hold, 1 expected"
}
set states [lmap held $nets { eco_wire_shapes $held }]
set holds [list [eco_hold_net $net [lindex $states 0]]]
puts "eco-trunk-bad: [dict get [lindex $holds 0] shapes] shapes held,\
  [llength [$net getITerms]] pins left on the held net"
eco_check_trunk $holds $states
if { [$net isSpecial] || [llength [$net getITerms]] != 2 || ![$net isDoNotTouch]
     || [$block findNet eco_trunk_hold_clock_trunk_test] ne "NULL" } {
  error "eco-trunk-bad: the released net is not as it was"
}

# Held again, and routed again while held: must fail
set holds [list [eco_hold_net $net [lindex $states 0]]]
draw_wire $net $tech 4000
eco_check_trunk $holds $states
puts "eco-trunk-bad: the changed wire passed"
