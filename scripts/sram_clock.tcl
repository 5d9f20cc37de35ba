# SRAM clock arrivals, input registers and slacks at one corner

# Read one corner's libraries, the routed layout and its parasitics
foreach file $::env(SRAM_LIBS) {
  read_liberty $file
}
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(SRAM_DEF)
set ::clock_tree_built 1
read_spef $::env(SRAM_SPEF)

# Read the functional constraints, then the parasitics again for the ports' loads
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SPEF)
puts "Sram: corner $::env(SRAM_CORNER)"

proc arrival { pin } {
  format "%.4f %.4f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc place { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  format "%.3f %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# The cell's input that carries the clock
proc clock_input { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if { [llength [get_property $pin clocks]] > 0 } {
      return $pin
    }
  }
  return ""
}

proc worst { paths } {
  set least ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $least eq "" || $slack < [lindex $least 0] } {
      set least [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $least
}

# Walk the clock trunk from the port to the root gate
set root [get_cells u_root_gate.u_cell]
set pin [clock_input $root]
set trunk {}
while { $pin ne "" } {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if { $driver eq "" } {
    break
  }
  set trunk [linsert $trunk 0 "Trunk: [get_full_name $driver] [arrival $driver] [place $driver]"]
  set pin [clock_input [get_cells -of_objects $driver]]
}
foreach line $trunk {
  puts $line
}
set gate_in [clock_input $root]
set gate_out [get_pins -of_objects $root -filter "direction==output"]
puts "Root: in [get_full_name $gate_in] [arrival $gate_in] [place $gate_in]"
puts "Root: out [get_full_name $gate_out] [arrival $gate_out]"

foreach cell [get_cells -filter "is_memory"] {
  set name [get_full_name $cell]
  set clock_pin ""
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if { [llength [get_property $pin clocks]] > 0 } {
      set clock_pin $pin
    } else {
      lappend inputs $pin
    }
  }
  if { $clock_pin eq "" || [llength $inputs] == 0 } {
    puts "Sram: $name has no clock or no inputs"
    continue
  }
  puts "Sram: $name [get_property $cell ref_name] [arrival $clock_pin] [place $clock_pin]"

  # Count the stages between the root gate and the clock pin
  set stages 0
  set pin $clock_pin
  while { 1 } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { $driver eq "" || [get_cells -of_objects $driver] eq $root } {
      break
    }
    incr stages
    set pin [clock_input [get_cells -of_objects $driver]]
  }
  puts "Chain: $name [get_full_name [get_cells -of_objects $driver]] $stages"

  # List the registers that launch its inputs
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if { [get_property $start is_memory] || [get_property $start is_macro] } {
      continue
    }
    foreach register_pin [get_pins -quiet -of_objects $start -filter "is_register_clock"] {
      puts "Driver: $name [get_full_name $register_pin] [arrival $register_pin]"
    }
  }

  # Worst hold and setup into its inputs, and out of it into the registers it feeds
  set hold [worst [find_timing_paths -to $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1]]
  set setup [worst [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
  puts "Input: $name hold [format %.4f [lindex $hold 0]] [lindex $hold 1] setup [format %.4f [lindex $setup 0]] [lindex $setup 1]"
  set hold [worst [find_timing_paths -from $clock_pin -path_delay min -group_path_count 100000 -endpoint_path_count 1]]
  set setup [worst [find_timing_paths -from $clock_pin -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
  puts "Output: $name hold [format %.4f [lindex $hold 0]] [lindex $hold 1] setup [format %.4f [lindex $setup 0]] [lindex $setup 1]"
}
puts "Sram: end"
