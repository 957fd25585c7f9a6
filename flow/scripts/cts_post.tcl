# After the clock tree: take the port budgets from the built tree, then repair
#
# The SDC counts its port delays from the registers' mean clock arrival, which
# only exists once the tree is built. SDC_FILE is unset at this stage, so the
# flow's constraints come under FLOW_SDC.
set block [ord::get_db_block]

# Re-drive clock pins far from their leaf buffer
# In the sparse groups of ungated registers in the strip the tree builder
# left single registers up to 141 um from their leaf buffer, at 165 ps of
# clock slew at SS (reset_stage_q). Pins beyond CLOCK_LEAF_REACH get a buffer
# of their own beside them, driven from the leaf buffer's input, so that they
# stay at the leaf's level.
if { [info exists ::env(CLOCK_LEAF_REACH)] } {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $::env(CLOCK_LEAF_REACH) * $dbu }]
  set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set buffers {}
  foreach inst [$block getInsts] {
    if { [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
      lappend buffers $inst
    }
  }
  set added 0
  foreach leaf $buffers {
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm Y] getNet]
    if { $input == "NULL" || $output == "NULL" || [$output getSigType] ne "CLOCK"
         || [$input isDoNotTouch] } {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set far {}
    foreach iterm [$output getITerms] {
      set sink [$iterm getInst]
      if { ![$iterm isInputSignal] || [string match BUF* [[$sink getMaster] getName]] } {
        continue
      }
      lassign [$sink getLocation] x y
      if { abs($x - $leaf_x) + abs($y - $leaf_y) > $reach } {
        lappend far $iterm
      }
    }

    # Give each cluster of far pins one buffer at its middle
    while { [llength $far] } {
      lassign [[[lindex $far 0] getInst] getLocation] first_x first_y
      set cluster {}
      set rest {}
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        if { abs($x - $first_x) + abs($y - $first_y) <= $reach / 2 } {
          lappend cluster $iterm
        } else {
          lappend rest $iterm
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach iterm $cluster {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "clkbuf_reach_$added"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "clknet_reach_$added"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr { $sum_x / [llength $cluster] }] [expr { $sum_y / [llength $cluster] }]
      $buffer setPlacementStatus PLACED
      puts "clock tree: $name beside [llength $cluster] pins, [format %.0f [expr { (abs($first_x - $leaf_x) + abs($first_y - $leaf_y)) / $dbu }]] um from [$leaf getName]"
      incr added
    }
  }
  global_connect
}

# Hang the parked reorder banks on the nearest leaf of the register tree
set parked [$block findNet clock_banks_parked]
if { $parked != "NULL" } {
  set leaves {}
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if { $out == "NULL" || [$out getSigType] ne "CLOCK" } {
      continue
    }
    # Keep to leaves of a register root, ahead of any clock gate
    set source [[$inst findITerm A] getNet]
    set ungated 0
    for { set depth 0 } { $depth < 16 && $source != "NULL" } { incr depth } {
      if { [string match clock_register_*_out [$source getName]] } {
        set ungated 1
        break
      }
      set driver "NULL"
      foreach candidate [$source getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver [$candidate getInst]
        }
      }
      if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set source [[$driver findITerm A] getNet]
    }
    if { !$ungated } {
      continue
    }
    foreach iterm [$out getITerms] {
      if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        lappend leaves [list $inst $out]
        break
      }
    }
  }
  foreach iterm [$parked getITerms] {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance 1e18
    foreach leaf $leaves {
      lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
      set d [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $d < $distance } {
        set distance $d
        set best [lindex $leaf 1]
      }
    }
    # Drive the bank's clock pins from a buffer of their own
    set bank [$iterm getInst]
    set driver_name "[$bank getName]_clock_[[$iterm getMTerm] getName]"
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] $driver_name]
    set bank_net [odb::dbNet_create $block "${driver_name}_out"]
    $bank_net setSigType CLOCK
    [$driver findITerm A] connect $best
    [$driver findITerm Y] connect $bank_net
    $driver setLocation [expr { int($x) }] [expr { int($y) }]
    $driver setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $bank_net
    puts "clock tree: [$bank getName]/[[$iterm getMTerm] getName] on [$best getName] through $driver_name"
  }
  odb::dbNet_destroy $parked
}

# Give the tree's upper levels double spacing
# CTS_NDR_LEVELS counts nets from the clock port down. Routing with default
# rules detoured three upper nets of the former tree on M4 at the macros' top
# edge. With double width as well, run 15's router left all of its last 23
# markers on those nets (rect-only shapes and spacing to the rails), and four
# of them open.
if { [info exists ::env(CTS_NDR_LEVELS)] && $::env(CTS_NDR_LEVELS) > 0 } {
  create_ndr -name clock_trunk -spacing *2
  set level [list [[$block findBTerm clk] getNet]]
  set trunk {}
  for { set depth 0 } { $depth < $::env(CTS_NDR_LEVELS) && [llength $level] } { incr depth } {
    set next {}
    foreach net $level {
      assign_ndr -ndr clock_trunk -net [$net getName]
      lappend trunk $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set level $next
  }
  puts "clock tree: [llength $trunk] nets in $::env(CTS_NDR_LEVELS) levels get clock_trunk"
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
# Allow hold buffers up to 40% of the instances
# Every stitched shift path from QN to SI needs one or two at the fast corner,
# which took the top past the default 20%. CTS_REPAIR_SETUP_ONLY leaves hold
# to sign-off's report, for a first pass whose tree is not balanced yet.
# CTS_HOLD_KEEP_PORTS names input ports whose paths this repair leaves to
# the timing ECO: their nets, and the outputs of the port buffers that they
# drive, are held while it runs and released after it.
set kept_nets {}
if { [info exists ::env(CTS_HOLD_KEEP_PORTS)] } {
  foreach pattern $::env(CTS_HOLD_KEEP_PORTS) {
    foreach bterm [$block getBTerms] {
      if { [$bterm getIoType] ne "INPUT" || ![string match $pattern [$bterm getName]] } {
        continue
      }
      set net [$bterm getNet]
      if { $net == "NULL" } {
        continue
      }
      lappend kept_nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
          set out [[$inst findITerm Y] getNet]
          if { $out != "NULL" } {
            lappend kept_nets $out
          }
        }
      }
    }
  }
  set kept_nets [lsort -unique $kept_nets]
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  puts "clock tree: [llength $kept_nets] nets of the ports in CTS_HOLD_KEEP_PORTS held during repair"
}
if { [info exists ::env(CTS_REPAIR_SETUP_ONLY)] && $::env(CTS_REPAIR_SETUP_ONLY) } {
  repair_timing_helper -setup
} else {
  repair_timing_helper -max_buffer_percent 40
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
