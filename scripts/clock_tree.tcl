# Clock arrivals at every sink, one corner

source [file join [file dirname [info script]] read_layout.tcl]

# List the macros' clock pins by the clock that reaches them, and their data inputs
set macro_pins {}
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
      set clocks [get_property $pin clocks]
      foreach clock $clocks {
        dict lappend macro_pins [get_name $clock] $pin
      }
      if { [llength $clocks] == 0 } {
        dict lappend macro_inputs [get_full_name $macro] $pin
      }
    }
  }
}

# Print the early and late rising arrival at every register and macro clock pin
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction==input"]]
  puts "Clock: $name period [get_property $clock period] source [get_full_name $source] port_net_loads $loads"
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    puts "Sink: $name register [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
  if { [dict exists $macro_pins $name] } {
    foreach pin [dict get $macro_pins $name] {
      puts "Sink: $name macro [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
  }
}

# Count the register clock pins that no clock reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    incr unclocked
    if { $unclocked <= 5 } {
      puts "Unclocked: [get_full_name $pin]"
    }
  }
}
puts "Clock: unclocked registers $unclocked"

# List the cells of each clock's network
source [file join [file dirname [info script]] clock_network.tcl]
walk_clock_network
foreach entry $::network_cells {
  lassign $entry clock role cell master level
  puts "Tree: $clock $role $cell $master $level"
}
foreach entry $::network_data_pins {
  lassign $entry clock pin
  puts "Tree: $clock data $pin"
}

# Count the registers of each clock that the walk did not reach
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers 0
  set macros 0
  set unreached 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    if { ![dict exists $::network_sinks $pin_name] || [lindex [dict get $::network_sinks $pin_name] 0] ne $name } {
      incr unreached
      if { $unreached <= 5 } {
        puts "Unreached: $name $pin_name"
      }
    } elseif { [lindex [dict get $::network_sinks $pin_name] 1] eq "macro" } {
      incr macros
    } else {
      incr registers
    }
  }
  puts "Clock: walk $name registers $registers macros $macros unreached $unreached"
}

# Name the registers that drive each macro's data inputs
foreach clock [dict keys $macro_pins] {
  foreach clock_pin [dict get $macro_pins $clock] {
    set macro [get_full_name [get_cells -of_objects $clock_pin]]
    set registers 0
    set others 0
    foreach start [get_fanin -to [dict get $macro_inputs $macro] -startpoints_only] {
      if { [get_property $start is_port] } {
        incr others
        continue
      }
      set start_cell [get_cells -of_objects $start]
      if { [get_property $start_cell is_macro] || [get_property $start_cell is_memory] } {
        incr others
        continue
      }
      foreach register_pin [get_pins -of_objects $start_cell -filter "is_register_clock"] {
        puts "Macro driver: [get_full_name $clock_pin] [get_full_name $register_pin]"
        incr registers
      }
    }
    puts "Macro drivers: [get_full_name $clock_pin] registers $registers others $others"
  }
}

# Name the registers on the data ports' paths
# Clocks, resets and test ports are left out, since they carry no data of a clock.
set skip {}
foreach port [get_ports {clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}] {
  dict set skip [get_full_name $port] 1
}
set inputs {}
foreach port [all_inputs] {
  if { ![dict exists $skip [get_full_name $port]] } {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if { ![dict exists $skip [get_full_name $port]] } {
    lappend outputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if { ![get_property $pin is_port] } {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if { ![get_property $pin is_port] } {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach cell [dict keys $port_cells] {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock"] {
    puts "Port register: [get_full_name $pin]"
  }
}
puts "Clock: end"
