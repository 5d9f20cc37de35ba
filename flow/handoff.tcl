# Hand-off views

# Read one corner's libraries alone, since a view written with several corners loaded
# takes the slow clock-to-output delays into the fast view
set corner $::env(HANDOFF_CORNER)
set libraries [expr { $corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed layout with its own parasitics and the block's constraints
set handoff $::env(HANDOFF_DIR)
read_sdc $handoff/wadmal_pse.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Write the timing model of this corner, and the abstract once
write_timing_model -library_name wadmal_pse_$corner $handoff/wadmal_pse_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $handoff/wadmal_pse.lef
  write_verilog $handoff/wadmal_pse.v
}
puts "Hand-off: wrote the $corner views into $handoff"
