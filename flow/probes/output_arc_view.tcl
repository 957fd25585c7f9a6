# Output arc probe, engine view with a new output driver

# Read the routed engine as its abstract stage does
foreach liberty $::env(PROBE_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(PROBE_ENGINE_DB)
set ::timing_model 1
read_sdc $::env(PROBE_ENGINE_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(PROBE_ENGINE_DB_SPEF)
set_clock_latency -source 0 [all_clocks]

# Swap the output driver and write the view
replace_cell $::env(PROBE_DRIVER) $::env(PROBE_DRIVER_CELL)
write_timing_model -library_name csum_engine_probe $::env(PROBE_DIR)/csum_engine_probe.lib
puts "output_arc: $::env(PROBE_DRIVER) as $::env(PROBE_DRIVER_CELL) in $::env(PROBE_DIR)/csum_engine_probe.lib"
