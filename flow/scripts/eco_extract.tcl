# ECO: extract a routed database into a SPEF file

# OpenRCX rewrites every wire that it extracts, so the database of this
# session is never written.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(PROJECT_ROOT)/flow/scripts/eco_common.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
puts "eco: renamed [eco_rename_nets] nets that share an instance's name"

# Extract and write the parasitics
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
file delete -force $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
puts "eco: extracted $::env(ECO_DATABASE) into $::env(ECO_SPEF)"
