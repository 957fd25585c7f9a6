# Output arc probe

# The ASAP7 libraries put timing groups on output ports
suppress_msg 1212

# Read the engine flat or as its Liberty view
foreach liberty $::env(PROBE_LIBERTY) {
  read_liberty $liberty
}
set view $::env(PROBE_VIEW)
if { $view eq "liberty" } {
  read_liberty $::env(PROBE_ENGINE_LIBERTY)
} else {
  read_verilog $::env(PROBE_ENGINE_NETLIST)
}
read_verilog $::env(PROBE_DIR)/probe.v
link_design probe

# Read the top wire before the engine's parasitics, so that sta joins them
read_spef $::env(PROBE_DIR)/probe.spef
if { $view ne "liberty" } {
  read_spef -path u_engine $::env(PROBE_ENGINE_SPEF)
}

# Refuse a top wire that sta did not join
sta::redirect_string_begin
report_net -digits 3 w
set report [sta::redirect_string_end]
if { ![regexp {Wire capacitance: ([0-9.]+)} $report -> wire] || $wire < 0.99 * $::env(PROBE_WIRE_FF) } {
  error "output_arc: the top wire has [expr { [info exists wire] ? $wire : "no" }] fF of $::env(PROBE_WIRE_FF)"
}

# Time with the sign-off derate and propagated clocks
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]
set clock_edge [expr { [info exists ::env(PROBE_CLOCK_SLEW)] ? $::env(PROBE_CLOCK_SLEW) : 0 }]
set_input_transition $clock_edge [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Report the arrival at the top register
foreach edge {rise fall} {
  sta::redirect_string_begin
  report_checks -${edge}_to [get_pins r/D] -path_delay max -fields {slew cap} -digits 1
  set report [sta::redirect_string_end]
  if { ![regexp {(-?[0-9.]+)\s+data arrival time} $report -> arrival] } {
    error "output_arc: no arrival in the report"
  }
  puts "output_arc: $view $edge arrival $arrival ps"
}
