# Placed timing at one corner and mode

set corner $::env(LAYOUT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_CHECK_DB)
read_sdc $::env(LAYOUT_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set out $::env(LAYOUT_TIMING_OUT)
file mkdir [file dirname $out]

# Summarize setup and hold, ideal clocks and placement wires
puts "Timing: [file tail $::env(LAYOUT_TIMING_SDC)] at $corner"
foreach delay {max min} {
  report_worst_slack -$delay -digits 1
  report_tns -$delay -digits 1
}
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out.max.rpt
report_checks -path_delay min -group_path_count 10 > $out.min.rpt
report_checks -path_delay max -group_path_count 400 -format end > $out.ends.rpt

# Count the SRAM inputs that miss hold
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin direction] == "input" && [get_property $pin lib_pin_name] != "clk" } {
        lappend sram_inputs $pin
      }
    }
  }
}
set misses 0
set worst 1e9
foreach pin $sram_inputs {
  set slack [get_property $pin slack_min]
  if { $slack == "INF" || $slack == "" } {
    continue
  }
  set worst [expr { min($worst, $slack) }]
  if { $slack < 0 } {
    incr misses
  }
}
puts [format "Timing: %d SRAM inputs, %d miss hold, worst hold slack %.1f" \
  [llength $sram_inputs] $misses $worst]
report_checks -path_delay min -to $sram_inputs -group_path_count 3 > $out.sram_hold.rpt

# Route once for the congestion, where asked
if { [info exists ::env(LAYOUT_ROUTE)] && $::env(LAYOUT_ROUTE) } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $out.congestion.rpt -verbose
}
