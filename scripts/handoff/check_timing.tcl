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

# Read the constraints in a session that holds nothing of the sign-off's installation
# The model mode reads the constraints that the timing models were written from.
set constraints [expr { $mode eq "model" ? "$handoff/wadmal_pse.sdc" : "$handoff/$mode.sdc" }]
set file [open $constraints]
set text [read $file]
close $file
set foreign [regexp -all -line -inline {^.*(/opt/signoff|^\s*source\M|at_mean_arrival|mean_clock_arrival).*$} $text]
puts "Constraints: [file tail $constraints], [llength [split $text \n]] lines, [expr { [llength $foreign] / 2 }] that need the sign-off's helper"
check { $foreign eq {} } "[file tail $constraints] is no plain SDC: [string trim [lindex $foreign 0]]"
with_output_to_variable messages [list read_sdc $constraints]
puts $messages
check { ![regexp -nocase {warning|error} $messages] } "reading [file tail $constraints] gave warnings or errors"
check { [info commands at_mean_arrival] eq "" && ![namespace exists ::clock_arrival] } \
  "reading [file tail $constraints] loaded the sign-off's helper"
foreach clock [all_clocks] {
  check { [get_property $clock is_propagated] } "[get_name $clock] is not propagated in [file tail $constraints]"
}

# Measure the mean arrival of each clock's rising edge at its registers, midway between early and late
# The SRAM macros are left out, and clock gates are no edge-triggered registers. A register that the
# rising edge does not reach is counted apart and fails the read-back.
proc mean_register_arrival { clock } {
  global name
  set sum 0.0
  set count 0
  set unreached 0
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    if { [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] } continue
    set time [pin_midpoint $pin]
    if { $time eq "" } {
      incr unreached
      continue
    }
    set sum [expr { $sum + $time }]
    incr count
  }
  check { $unreached == 0 && $count > 0 } "$unreached registers of $clock in $name see no rising edge, $count do"
  return [expr { $count ? $sum / $count : "" }]
}

proc pin_midpoint { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9 } {
    return ""
  }
  expr { ($early + $late) / 2.0 }
}

# Check that each clock's port delays count from one register at its mean arrival
# The tolerance catches constraints written from another layout, whose reference register is no longer
# at the mean.
set reference_tolerance 1.0
foreach clock {clk pclk} {
  set delays [regexp -all -line -inline "^set_(input|output)_delay .*-clock \\\[get_clocks \\{$clock\\}\\\].*$" $text]
  set delays [lmap {line kind} $delays { set line }]
  set references [lsort -unique [lmap line $delays {
    expr { [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin] ? $pin : "" }
  }]]
  check { [llength $delays] > 0 && [llength $references] == 1 && [lindex $references 0] ne "" } \
    "the port delays of $clock in $name do not count from one reference pin ([llength $delays] delays, references: $references)"
  if { [llength $references] != 1 || [lindex $references 0] eq "" } continue
  set reference [lindex $references 0]
  set mean [mean_register_arrival $clock]
  set time [pin_midpoint [get_pins $reference]]
  check { $time ne "" } "the rising edge of $clock does not reach the reference pin $reference in $name"
  if { $time eq "" || $mean eq "" } continue
  set offset [expr { $time - $mean }]
  puts [format "Reference: %s %s from %s, %.2f ps off the mean arrival of %.2f ps" $name $clock $reference $offset $mean]
  check { abs($offset) <= $reference_tolerance } "the reference pin of $clock in $name is [format %.2f $offset] ps off the mean"
}

# Check the constraints, then report the worst slack of each side
# The resets have no input delay, since set_max_delay bounds them from their ports.
with_output_to_variable setup_check { check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks }
puts $setup_check
check { [string trim $setup_check] eq "" } "check_setup reports problems in $name"
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set count [expr { [string trim $unconstrained] eq "" ? 0 : -1 }]
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained -> count
puts "Timing: $name has $count unconstrained endpoints"
check { $count == 0 } "unconstrained endpoints in $name: [string trim $unconstrained]"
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
    puts [format "Clock: %s %s mean arrival at the registers %.1f ps" $name $clock [mean_register_arrival $clock]]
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
