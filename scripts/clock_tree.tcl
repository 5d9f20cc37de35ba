# Clock arrivals at every sink, one corner

# Read the kit's views at the corner
set kit $::env(CLOCK_KIT)
set corner $::env(CLOCK_CORNER)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${flavour}_${corner}_nldm_*]] {
    read_liberty $library
  }
}
foreach macro $::env(CLOCK_MACROS) {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/NLDM/$macro.lib
}

# Read the layout and its constraints, with clocks through the tree
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
source $kit/setRC.tcl
if { $::env(CLOCK_PARASITICS) == "extract" } {
  puts "Clock: parasitics extracted from the routing"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  # Read the extraction back as SPEF, which is how the timer takes it
  write_spef $::env(CLOCK_SPEF)
  read_spef $::env(CLOCK_SPEF)
} else {
  puts "Clock: parasitics estimated from the placement"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# List the macros' clock pins by the clock that reaches them
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      foreach clock [get_property $pin clocks] {
        dict lappend macro_pins [get_name $clock] $pin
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
