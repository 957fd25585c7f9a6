# ECO: repair slew and delay the hold misses

# repair_design clears slew, capacitance and fanout. Each endpoint that
# misses hold in either mode at either corner gets a chain of buffers in
# front of its pin, or in front of the port buffer that drives it, as long
# as its worst case needs and no longer than its setup slack at the slow
# corner allows. Only the new and changed cells are
# legalised and only the nets that they touch are routed again, globally,
# and in detail where the database was routed in detail.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
eco_read_corner slow
eco_read_database
set prefix $::env(ECO_PREFIX)
eco_apply_swaps $::env(RESULTS_DIR)/${prefix}_setup_swaps.txt
eco_time_mode func
set detailed [expr { $::env(ECO_PARASITICS) ne "global_routing" }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set started [clock seconds]

# Count the cells that each endpoint needs at its worst corner and mode
# A cell adds at least ECO_HOLD_CELL_FAST at FF and ECO_HOLD_CELL_SLOW_MIN
# at SS.
set hold_margin $::env(ECO_HOLD_MARGIN)
set least_delay [dict create fast $::env(ECO_HOLD_CELL_FAST) slow $::env(ECO_HOLD_CELL_SLOW_MIN)]
set max_cells $::env(ECO_HOLD_MAX_CELLS)
set need [dict create]
set wanted [dict create]
set amounts [dict create]
foreach corner {fast slow} {
  foreach mode {func shift} {
    set fh [open $results/${prefix}_hold_${corner}_$mode.txt r]
    while { [gets $fh line] >= 0 } {
      lassign $line pin slack
      set amount [expr { $hold_margin - $slack }]
      if { ![dict exists $amounts $pin $corner] || [dict get $amounts $pin $corner] < $amount } {
        dict set amounts $pin $corner $amount
      }
      set cells [expr { min($max_cells, int(ceil($amount / [dict get $least_delay $corner]))) }]
      if { ![dict exists $wanted $pin] || [dict get $wanted $pin] < $cells } {
        dict set wanted $pin $cells
        dict set need $pin $amount
      }
    }
    close $fh
  }
}

# Share one chain among the registers behind an input port's buffer
# Every stream input goes straight into the two entries of its ingress, so
# each port bit has two hold endpoints behind one port buffer. In run 39
# their chains stood at the registers, which sit at the strip's end of the
# west column: 6,626 BUFx2 on the ingress inputs, and with them the column
# read 77 to 81% of its area as cells at y = 80 to 120 and 180 to 220 um,
# where 86% of the detailed router's 32,143 markers lay after its seventh
# iteration. The port buffers stand there too, among the registers, while
# the pins spread over the column's half.
#
# An endpoint whose pin is driven by a buffer whose input is a port gets its
# chain in front of that buffer instead, sized for the worst of the
# endpoints that it serves and held to the setup slack of all of them at the
# buffer's input. The buffer moves to the port's pin, and the chain stands
# beside it, so that the buffer drives the wire to the registers. The chain
# is of ECO_PORT_HOLD_CELL: the stream inputs need about 66 ps of hold at FF
# (run 40: the capture registers are clocked 68 ps after the reference
# register of the port budget, with the late and early derates on the whole
# tree), which took five BUFx2 a bit.
set port_cell $::env(ECO_PORT_HOLD_CELL)
set port_least [dict create fast $::env(ECO_PORT_HOLD_CELL_FAST) slow $::env(ECO_PORT_HOLD_CELL_SLOW_MIN)]
set candidates [dict create]
dict for {pin amount} $need {
  if { [string first / $pin] < 0 } {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] \
    -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set buffer [$driver instance]
  if { ![string match BUFx* [get_property $buffer ref_name]] } {
    continue
  }
  set input [get_pins -quiet [get_full_name $buffer]/A]
  if { $input eq "" || [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $input]]] == 0 } {
    continue
  }
  dict lappend candidates [get_full_name $input] $pin
}
# Only a buffer whose every load is such an endpoint moves: one that also
# drives logic would lengthen those paths by the wire from the pin, which
# the setup room below does not count (run 40's trial: the rx ingress's
# need_q and owned_q, behind the tuser buffers, missed setup by 21.5 ps).
set grouped [dict create]
set port_location [dict create]
set port_buffers [dict create]
dict for {key pins} $candidates {
  set input [get_pins $key]
  set buffer [$input instance]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]] \
    -filter "direction == input"]
  if { [llength $loads] != [llength $pins] } {
    continue
  }
  set port [get_ports -of_objects [get_nets -of_objects $input]]
  set box [[$block findBTerm [get_full_name [lindex $port 0]]] getBBox]
  dict set port_location $key [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  dict set port_buffers $key [sta::sta_to_db_inst $buffer]
  set cells 0
  set amount 0
  foreach pin $pins {
    dict for {corner amount_at} [dict get $amounts $pin] {
      set cells [expr { max($cells, min($max_cells, int(ceil($amount_at / [dict get $port_least $corner])))) }]
    }
    set amount [expr { max($amount, [dict get $need $pin]) }]
    dict unset need $pin
  }
  dict set wanted $key $cells
  dict set need $key $amount
  dict set grouped $key $pins
}
puts "eco: [llength [join [dict values $grouped]]] hold endpoints behind [dict size $grouped]\
  port buffers share a chain of $port_cell in front of the buffer"

# Size each chain against the setup slack at the pin
# A port or an endpoint without setup room keeps its miss, which is listed.
set hold_cell $::env(ECO_HOLD_CELL)
set setup_margin $::env(ECO_SETUP_MARGIN)
set chains [dict create]
set short 0
set total 0
set port_total 0
dict for {pin amount} $need {
  set cells [dict get $wanted $pin]
  if { [string first / $pin] < 0 } {
    puts "eco: hold endpoint $pin is a port, [format %.1f $amount] ps short"
    incr short
    continue
  }
  if { [dict exists $grouped $pin] } {
    set slow_delay $::env(ECO_PORT_HOLD_CELL_SLOW)
  } else {
    set slow_delay $::env(ECO_HOLD_CELL_SLOW)
  }
  set room [get_property [get_pins $pin] slack_max]
  if { [string is double -strict $room] && $room < 1e6 } {
    set allowed [expr { max(0, int(floor(($room - $setup_margin) / $slow_delay))) }]
  } else {
    set allowed $max_cells
  }
  if { $cells > $allowed } {
    puts [format "eco: %s needs %.1f ps of hold, its setup slack of %.1f ps allows %d of %d cells" \
      $pin $amount $room $allowed $cells]
    set cells $allowed
    incr short
  }
  if { $cells > 0 } {
    dict set chains $pin $cells
    if { [dict exists $grouped $pin] } {
      incr port_total $cells
    } else {
      incr total $cells
    }
  }
}
puts "eco: [expr { [dict size $need] - [dict size $grouped] + [llength [join [dict values $grouped]]] }]\
  hold endpoints under $hold_margin ps, $total $hold_cell and $port_total $port_cell cells\
  in [dict size $chains] chains, $short left short"

# Open the incremental global route
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
remove_fillers
global_route -start_incremental

# Set up the placement grid
# insert_buffer legalises each new cell at once, and without the grid that
# check_placement builds it stops on a division by zero.
check_placement

# Note every cell and connection before the changes
proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Hold the clock tree
set held {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# Move the port buffers that get a chain to their pins
# The legalization below finds each a row beside its pin.
set moved_buffers 0
dict for {key buffer} $port_buffers {
  if { [dict exists $chains $key] } {
    $buffer setLocation {*}[dict get $port_location $key]
    incr moved_buffers
  }
}
puts "eco: $moved_buffers port buffers moved to their pins"

# Buffer the engine inputs that see a slow edge
# The engine's Liberty view has no slew limit on its inputs and its checks
# ignore the input slew, so the top drove some of them with edges of over
# 1.2 ns at SS (seed_data, shared by all four engines, in run 19t), which
# flat timing reads 186.9 ps slower than the view. Each engine input over
# ECO_ENGINE_PIN_SLEW at SS in mode func gets a buffer beside its pin; the
# long wire then ends at a standard cell, whose slew limit the repair below
# holds. The engine was signed off with a BUFx4 driving each input.
set pin_buffers 0
set slow_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "csum_engine" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
         || [$net isDoNotTouch] } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $::env(ECO_ENGINE_PIN_SLEW) } {
      lappend slow_pins [list $pin $iterm]
    }
  }
}
# Each buffer goes ECO_ENGINE_PIN_REACH outside the engine's edge nearest
# its pin, past the pin-side keep-out. Put at the pin itself, inside the
# engine's outline, insert_buffer's legalisation took about a minute a cell
# on run 20t's global routes.
set reach [expr { round($::env(ECO_ENGINE_PIN_REACH) * $dbu) }]
proc eco_outside_pin { iterm reach dbu } {
  set outline [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set edges [list [list [expr { $x - [$outline xMin] }] [expr { [$outline xMin] - $reach }] $y] \
                  [list [expr { [$outline xMax] - $x }] [expr { [$outline xMax] + $reach }] $y] \
                  [list [expr { $y - [$outline yMin] }] $x [expr { [$outline yMin] - $reach }]] \
                  [list [expr { [$outline yMax] - $y }] $x [expr { [$outline yMax] + $reach }]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
foreach item $slow_pins {
  lassign $item pin iterm
  insert_buffer -buffer_cell $::env(ECO_ENGINE_PIN_CELL) -load_pins $pin \
    -location [eco_outside_pin $iterm $reach $dbu] \
    -buffer_name eco_engine_pin -net_name eco_engine_pin_net
  incr pin_buffers
}
puts "eco: $pin_buffers engine inputs over $::env(ECO_ENGINE_PIN_SLEW) ps at SS buffered beside their pins"

# Repair slew, capacitance and fanout
# On a routed database the resizer keeps the SPEF of each net that it leaves
# alone and estimates the nets that it changes from their placement, here
# with M2's wire RC rather than the platform's average. Without any wire RC
# it took every wire for ideal and added 4 buffers for 182 slew misses on
# run 17t's routed top; with M2's it added 157 and left 71.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_wire_rc -signal -layer $::env(ECO_REPAIR_WIRE_LAYER)

# Estimate the changed nets from placement on the global routes too
# With the global routes as the source, a full legalization over the top's
# 78,000 cells followed every net that the repair changed, about 1.5 minutes
# a net in run 32, where 28 nets took 45 minutes and the run was stopped.
est::set_parasitics_src placement
set slew_before [sta::max_slew_violation_count]

# Aim below the slew limit by the run's margin
# The routes read slower than the estimate that the repair sizes against:
# run 17t's global routes kept 56 pins over the limit after this repair,
# and its routed top 185.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
puts [format "eco: repair_design, %d pins over their slew limit before, %d after, %.1f min" \
  $slew_before [sta::max_slew_violation_count] [expr { ([clock seconds] - $started) / 60.0 }]]

# Upsize the buffer that drives each pin still over its limit
# The repair sizes a net that it leaves alone by its routed parasitics, but
# fixes it by the estimate, which can read the net as fast enough: run 19t's
# routed ECO left two inputs of the scan_en tree over the limit, on a 16-load
# net of a BUFx4 over 110 um. Each such buffer goes three drive steps up, to at
# most BUFx16f, in its own threshold voltage.
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
with_output_to_variable text { report_check_types -max_slew -violators }
set upsized {}
set left {}
foreach line [split $text \n] {
  if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    lappend left $name
    continue
  }
  set driver ""
  foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver [get_full_name [$candidate instance]]
  }
  if { $driver eq "" } {
    lappend left $name
    continue
  }
  if { [dict exists $upsized $driver] } {
    continue
  }
  set master [get_property [get_cells $driver] ref_name]
  if { ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size vt]
       || [set step [lsearch $ladder $size]] < 0 } {
    lappend left $name
    continue
  }
  set bigger [lindex $ladder [expr { min($step + 3, [llength $ladder] - 1) }]]
  if { $bigger eq $size } {
    lappend left $name
    continue
  }
  replace_cell [get_cells $driver] ${bigger}_ASAP7_75t_$vt
  dict set upsized $driver "$master ${bigger}_ASAP7_75t_$vt"
}
dict for {name change} $upsized {
  puts "eco: upsized $name, [join $change { to }]"
}
puts [format "eco: %d drivers upsized for slew, %d pins left over their limit, %d after" \
  [dict size $upsized] [llength $left] [sta::max_slew_violation_count]]

# Insert the chains beside their endpoints
# A macro's location is its origin corner. Run 34's chains for the engines'
# seed inputs stood there, far from their pins, and their last
# BUFx2 drove the rest of the way at up to 1,069 ps of slew at SS (setup
# -679.3 ps at u_engine_1/seed_valid). A chain for a macro pin goes outside
# the edge nearest the pin, as the engine-pin buffers do. A shared chain in
# front of a port buffer stands at the port's pin.
dict for {pin cells} $chains {
  set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
  set cell_name $hold_cell
  if { [dict exists $port_location $pin] } {
    lassign [dict get $port_location $pin] x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    set cell_name $port_cell
  } elseif { [[$inst getMaster] isBlock] } {
    set location [eco_outside_pin [$inst findITerm [lindex [split $pin /] end]] $reach $dbu]
  } else {
    lassign [$inst getLocation] x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
  for { set cell 0 } { $cell < $cells } { incr cell } {
    insert_buffer -buffer_cell $cell_name -load_pins [get_pins $pin] -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
  }
}
foreach net $held {
  $net setDoNotTouch 0
}
# Count the chains' cells by their leaf name
# insert_buffer can put a cell in the module of its load, with that module's
# name in front (u_tx_reorder/g_bank[1].u_bank/eco_hold40674 in run 33).
set added {}
set inserted 0
foreach inst [$block getInsts] {
  if { ![dict exists $cells_before [$inst getName]] } {
    lappend added $inst
    set leaf [lindex [split [$inst getName] /] end]
    if { [[$inst getMaster] getName] in [list $hold_cell $port_cell] && [string match eco_hold* $leaf] } {
      incr inserted
    }
  }
}
if { $inserted != $total + $port_total } {
  error "eco: $inserted hold cells inserted, [expr { $total + $port_total }] planned"
}

# Legalise the new and changed cells only
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
       && [dict get $cells_before $name] eq [cell_state $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A buffer that the repair puts over an engine has to travel up to half the
# engine's height (about 210 rows) to reach a row. The default reach of 100
# rows left one of them unplaced on run 18t's routed top (DPL-0036).
detailed_placement -max_displacement {1000 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst] } {
    lappend changed $inst
  }
}
puts [format "eco: %d cells added, %d changed or added in all, %.1f min" [llength $added] \
  [llength $changed] [expr { ([clock seconds] - $started) / 60.0 }]]

# Route the touched nets again, globally
# -allow_congestion keeps the global router to the changed nets and leaves
# any overflow to the detailed router.
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $nets_before $name]
                             || [dict get $nets_before $name] ne [net_pins $net]) } {
    dict set reroute $name $net
  }
}
# Route the nets of the routing stage's last markers again
# A router that stalls keeps a few markers in one spot for many iterations.
# Their nets, ripped up and routed again from their guides after the rest
# is in place, take another path.
if { $detailed && [info exists ::env(ECO_ROUTE_MARKERS)] && [file exists $::env(ECO_ROUTE_MARKERS)] } {
  set marked 0
  set fh [open $::env(ECO_ROUTE_MARKERS) r]
  while { [gets $fh line] >= 0 } {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set name [string map {\\ ""} $name]
        set net [$block findNet $name]
      }
      if { $net eq "NULL" } {
        error "eco: marker net $name is not in the database"
      }
      if { ![$net isSpecial] && ![dict exists $reroute $name] } {
        dict set reroute $name $net
        incr marked
      }
    }
  }
  close $fh
  puts "eco: $marked nets of the routing stage's markers routed again"
}

foreach net [dict values $reroute] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/${prefix}_congestion.rpt
foreach net [dict values $reroute] {
  if { [llength [$net getGuides]] == 0 } {
    error "eco: net [$net getName] has no global route"
  }
}
puts [format "eco: %d nets routed globally, %.1f min" [dict size $reroute] \
  [expr { ([clock seconds] - $started) / 60.0 }]]

# Swap the paths that the repair slowed
# The chains, the engine-pin buffers and the slew repair lengthen paths that
# the swaps above had met. In run 41's first grt stage u_engine_2/in_first
# read -18.0 ps before them and -61.5 ps after, through two LVT wire
# buffers and an RVT engine-pin buffer. Timed on the new global routes, each
# path under the margin is given SLVT swaps again, which keep the placement
# and the routes. The hold chains keep their cells.
if { !$detailed } {
  source $::env(SET_RC_TCL)
  estimate_parasitics -global_routing
  set late_swaps [eco_swap_setup $setup_margin $::env(ECO_SETUP_ROUNDS) eco_hold*]
  set fh [open $results/${prefix}_repair_swaps.txt w]
  foreach swap $late_swaps {
    puts $fh $swap
  }
  close $fh
  puts "eco: setup at SS in mode func after [llength $late_swaps] more swaps on the new routes,\
    [eco_summary max]"
}

# Route in detail and fill
# A database from global routing goes on to detailed routing in the flow.
# eco_route.tcl holds the clock trunk while the router works.
if { $detailed } {
  source $::env(PROJECT_ROOT)/flow/scripts/eco_route.tcl

  # Fill the rows again
  # Violations that the router leaves go on to finish, as they do from the
  # routing stage, and sign-off's routing and DRC checks list them.
  filler_placement $::env(FILL_CELLS)
  check_placement
  if { $violations > 0 } {
    puts "eco: WARNING the router left $violations violations in $report"
  }
}

# Connect the supplies and write the database
global_connect
write_db $results/$::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT)"
