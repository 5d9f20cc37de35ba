# Hold at one corner, read as the ECO or as the sign-off reads it

set style $::env(OFFSET_STYLE)
set modes $::env(OFFSET_MODES)
puts "Offset: style $style, modes $modes"

# Read one corner's libraries and the routed layout
foreach file $::env(OFFSET_LIBS) {
  read_liberty $file
}
if { [info exists ::env(OFFSET_DB)] } {
  read_db $::env(OFFSET_DB)
} else {
  foreach lef $::env(OFFSET_LEFS) {
    read_lef $lef
  }
  read_def $::env(OFFSET_DEF)
}
set ::clock_tree_built 1

# Read the parasitics and constraints
# The flow style is the session of flow/r13/timing.tcl: a scene for each mode, the SPEF read once
# ahead of the constraints. The sign-off style times one mode a session and reads the SPEF again
# after the constraints, since a port budget's arrival keeps each net's reduced model.
if { $style eq "flow" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef -name routed $::env(OFFSET_SPEF)
  set scenes {}
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_corner -mode $mode -liberty $::env(OFFSET_LIBS) -spef routed
    lappend scenes ${mode}_corner
    read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
  }
} elseif { $style eq "signoff" } {
  if { [llength $modes] != 1 } {
    error "the sign-off style times one mode a session, not $modes"
  }
  read_spef $::env(OFFSET_SPEF)
  read_sdc $::env(PROJECT_DIR)/constraints/$modes.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(OFFSET_SPEF)
  set scenes [list ""]
} else {
  error "unknown style $style"
}

# List every hold endpoint with its slack
foreach scene $scenes {
  set mode [expr { $scene eq "" ? $modes : [lindex [split $scene _] 0] }]
  set options [expr { $scene eq "" ? {} : [list -scenes $scene] }]
  set count 0
  foreach path [find_timing_paths -path_delay min {*}$options -group_path_count 100000000 -endpoint_path_count 1] {
    puts [format "Hold: %s %.4f %s %s" $mode [get_property $path slack] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
    incr count
  }
  puts "Hold: $mode endpoints $count"
}

# Report the named endpoints' paths stage by stage
foreach pin $::env(OFFSET_ENDPOINTS) {
  foreach scene $scenes {
    set mode [expr { $scene eq "" ? $modes : [lindex [split $scene _] 0] }]
    set options [expr { $scene eq "" ? {} : [list -scenes $scene] }]
    puts "Path: $mode $pin"
    report_checks -path_delay min -to [get_pins $pin] {*}$options -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 4
    puts "Path: end"
  }
}

# List the early and late arrival at every rising clk register, the SRAMs apart
if { $style eq "signoff" } {
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_memory] || [get_property $cell is_macro] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 } {
      continue
    }
    puts "Arrival: [get_full_name $pin] $early $late"
    incr count
  }
  puts "Arrival: registers $count"
}
puts "Offset: end"
