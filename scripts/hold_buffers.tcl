# Hold buffers and the paths they sit on

source [file join [file dirname [info script]] read_layout.tcl]

# Read the constraints again with the tree built, so that port delays count from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Time the scan paths too, as the flow's hold repair did
# The functional constraints hold scan_en at 0, which leaves the scan inputs untimed.
unset_case_analysis [get_ports scan_en]

# Find each register's clock leaf and the clock gates above it
source [file join [file dirname [info script]] clock_network.tcl]
walk_clock_network

# Describe one end of a path: its kind, cell or port, clock leaf and gate level
proc path_end { pin } {
  if { [get_property $pin is_port] } {
    return [list port [get_full_name $pin] - - -]
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
    return [list macro $cell_name - - -]
  }
  if { [get_property $cell is_clock_gate] } {
    return [list gate $cell_name - - -]
  }
  foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
    set clock_name [get_full_name $clock_pin]
    if { [dict exists $::network_sinks $clock_name] } {
      lassign [dict get $::network_sinks $clock_name] clock kind leaf level
      return [list register $cell_name $clock $leaf $level]
    }
    return [list register $cell_name - - -]
  }
  return [list other $cell_name - - -]
}

# Find the cell that drives a pin through buffers and inverters
proc driver_through_buffers { pin } {
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      return -
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $drivers] != 1 } {
      return -
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if { ![get_property $cell is_buffer] && ![get_property $cell is_inverter] } {
      return [get_full_name $cell]
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
}

# Print the worst hold path through each hold buffer
set count 0
foreach cell [get_cells -quiet $::env(HOLD_PATTERN)] {
  incr count
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set role [expr { [get_property $cell is_buffer] ? "buffer" : "other" }]
  set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
  set path [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path] == 0 } {
    puts "Hold buffer: $name $master $role none"
    continue
  }
  set start [path_end [get_property $path startpoint]]
  set end_pin [get_property $path endpoint]
  set end [path_end $end_pin]
  set end_pin_name [expr { [get_property $end_pin is_port] ? "-" : [get_property $end_pin lib_pin_name] }]
  puts [format "Hold buffer: %s %s %s %.2f %s %s %s %s" $name $master $role [get_property $path slack] \
    [join $start " "] [join $end " "] $end_pin_name [driver_through_buffers $end_pin]]
}
puts "Hold buffers: $count"
puts "Hold: end"
