# Hand-off constraints with the routed netlist and parasitics

set handoff $::env(HANDOFF_DIR)
set out $::env(HANDOFF_CHECK_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name ${mode}_$corner
set failures 0

proc check { condition message } {
  global failures
  if { ![uplevel 1 [list expr $condition]] } {
    incr failures
    puts "FAIL: $message"
  }
}

# Read this corner's libraries, the netlist and its parasitics
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_verilog $handoff/wadmal_pse.v
link_design wadmal_pse
read_spef $handoff/wadmal_pse.spef

# Accept drivers without parasitics only where nothing loads their net (unused adder and SRAM outputs)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set idle 0
set loaded {}
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if { $driver eq "" || [string match Found* $driver] } continue
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] } {
    lappend loaded $driver
  } else {
    incr idle
  }
}
puts "Parasitics: $idle drivers without parasitics and without loads, [llength $loaded] with loads"
check { [regexp {Found 0 partially unannotated drivers} $annotation] && $loaded eq {} } \
  "loaded nets without parasitics in $name: [lrange $loaded 0 4]"

# Read the constraints with the tree built, so that port delays count from the mean clock arrival
# The model mode reads the constraints that the timing models were written from.
set ::clock_tree_built 1
set constraints [expr { $mode eq "model" ? "$handoff/wadmal_pse.sdc" : "$handoff/$mode.sdc" }]
with_output_to_variable messages [list read_sdc $constraints]
puts $messages
check { ![regexp -nocase {warning|error} $messages] } "reading [file tail $constraints] gave warnings or errors"
set_propagated_clock [all_clocks]

# Check the constraints, then report the worst slack of each side
# The resets have no input delay, since set_max_delay bounds them from their ports. In shift the
# timer passes no clock edge through a clock gate whose test enable is held at 1, so the registers
# behind the gates are left unconstrained there and only counted.
with_output_to_variable setup_check { check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks }
puts $setup_check
check { [string trim $setup_check] eq "" } "check_setup reports problems in $name"
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set count [expr { [regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count] ? $count : 0 }]
puts "Timing: $name has $count unconstrained endpoints"
if { $mode ne "shift" } {
  check { $count == 0 } "unconstrained endpoints in $name"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "Timing: %s setup %.2f ps, hold %.2f ps" $name $setup $hold]
# The model mode drops the port drivers, so its slack is no sign-off figure and only reported
if { $mode ne "model" } {
  check { $setup >= 0 && $hold >= 0 } "negative slack in $name"
}
report_checks -path_delay max -group_path_count 3 > $out/paths_${name}_max.txt
report_checks -path_delay min -group_path_count 3 > $out/paths_${name}_min.txt

# Record the paths from the asynchronous resets to the outputs, which the models leave out
# The timer follows the synchronizers' clear arcs only when told to, and the models were written without them.
set sta_preset_clear_arcs_enabled 1
report_checks -from [get_ports {rst_n presetn}] -to [all_outputs] -unconstrained -group_path_count 4 \
  -format end > $out/resets_$name.txt
report_checks -from [get_ports {rst_n presetn}] -to [all_outputs] -unconstrained -endpoint_path_count 1 \
  -group_path_count 4 >> $out/resets_$name.txt
set sta_preset_clear_arcs_enabled 0

# Write the clocks' insertion and the arrival at each output for comparison with the models
if { $mode eq "model" } {
  foreach clock {clk pclk} {
    puts [format "Clock: %s %s mean arrival at the registers %.1f ps" $name $clock [mean_clock_arrival $clock]]
  }
  report_clock_latency -include_internal_latency > $out/latency_$corner.txt
  set arrivals [open $out/flat_arrivals_$corner.tsv w]
  puts $arrivals "corner\tport\tlate_ps\tearly_ps"
  foreach port [lsort [lmap port [all_outputs] { get_name $port }]] {
    with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
    set late {}
    set early {}
    foreach {edge times} [regexp -all -inline {[rf] (-?[0-9.]+:-?[0-9.]+)} $text] {
      lassign [split [lindex $times 0] :] low high
      lappend early $low
      lappend late $high
    }
    if { $late ne {} } {
      puts $arrivals [format "%s\t%s\t%.2f\t%.2f" $corner $port [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    }
  }
  close $arrivals
}

puts "Timing read-back $name: $failures failed"
if { $failures } {
  exit 1
}
