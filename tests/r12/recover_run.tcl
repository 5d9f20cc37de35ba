# Power recovery test

# Load the routed layout as detailed routing has it when its hooks run
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(R12_TEST_DB) $::env(R12_TEST_SDC)
set_propagated_clock [all_clocks]

source $::env(PROJECT_DIR)/flow/r12/recover_power.tcl
check_placement -verbose
if { ![design_is_routed] } {
  error "Recovery test: nets left unrouted"
}
write_db $::env(R12_TEST_OUT)
puts "Recovery test: wrote $::env(R12_TEST_OUT)"
