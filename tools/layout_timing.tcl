# Layout timing at one corner and mode

set corner $::env(LAYOUT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(LAYOUT_TIMING_OUT)
file mkdir [file dirname $out]

# Take the wires of the stage: placement, global routes or extraction
set parasitics $::env(LAYOUT_PARASITICS)
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  }
  default {
    error "layout_timing.tcl: unknown parasitics '$parasitics'"
  }
}

# Read the constraints; behind a tree, port delays count from the mean clock arrival
set tree [expr { [info exists ::env(LAYOUT_TREE)] && $::env(LAYOUT_TREE) }]
set ::clock_tree_built $tree
read_sdc $::env(LAYOUT_TIMING_SDC)
if { $tree } {
  set_propagated_clock [all_clocks]
}

# Summarize setup and hold
puts "Timing: [file tail $::env(LAYOUT_TIMING_SDC)] at $corner, $parasitics wires,\
  [expr { $tree ? {propagated} : {ideal} }] clocks"
foreach delay {max min} {
  report_worst_slack -$delay -digits 1
  report_tns -$delay -digits 1
}
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $out.max.rpt
report_checks -path_delay min -group_path_count 10 > $out.min.rpt
report_checks -path_delay max -group_path_count 400 -format end > $out.ends.rpt

# Count the SRAM inputs that miss hold
set sram_inputs {}
set sram_clocks {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin direction] != "input" } {
        continue
      }
      if { [get_property $pin lib_pin_name] == "clk" } {
        lappend sram_clocks $pin
      } else {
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

# Clock arrival of a pin, midway between its early and late rising edge
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early == "" || $late == "" || $early == "INF" || $late == "INF" } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Registers that launch or capture a clocked path of the given ports
# Ports timed by set_max_delay alone, such as the resets, start no clocked path and are left out.
proc port_registers { ports } {
  set registers {}
  if { [llength $ports] == 0 } {
    return $registers
  }
  foreach path [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    if { [get_property $path startpoint_clock] == "" } {
      continue
    }
    set inst [get_cells -of_objects [get_property $path endpoint]]
    dict set registers [get_full_name $inst] $inst
  }
  foreach path [find_timing_paths -to $ports -group_path_count 100000 -endpoint_path_count 100000] {
    set start [get_property $path startpoint]
    if { [get_property $path endpoint_clock] == "" || [catch { get_cells -of_objects $start } inst] } {
      continue
    }
    dict set registers [get_full_name $inst] $inst
  }
  return [dict values $registers]
}

# Behind the tree, measure each clock's arrivals at its registers, port registers and SRAMs
if { $tree } {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    set slew 0.0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [get_full_name $cell] in $macros || [string match ICG* [get_property $cell ref_name]] } {
        continue
      }
      set time [arrival $pin]
      if { $time != "" } {
        dict set times [get_full_name $cell] $time
      }
      set slew [expr { max($slew, [get_property $pin slew_max]) }]
    }
    if { [dict size $times] == 0 } {
      puts "Clock $name: no register timed"
      continue
    }
    set values [dict values $times]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts [format "Clock %s: %d registers, arrival %.1f to %.1f, mean %.1f, largest slew at a register %.1f" \
      $name [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $slew]

    # Registers on the paths of the ports that this clock times
    set sources {}
    foreach other [all_clocks] {
      foreach source [get_property $other sources] {
        lappend sources [get_full_name $source]
      }
    }
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
      if { [get_full_name $port] ni $sources } {
        lappend ports $port
      }
    }
    set worst_offset 0.0
    set worst_register ""
    set count 0
    foreach inst [port_registers $ports] {
      set register [get_full_name $inst]
      if { ![dict exists $times $register] } {
        continue
      }
      incr count
      set offset [expr { [dict get $times $register] - $mean }]
      if { abs($offset) > abs($worst_offset) } {
        set worst_offset $offset
        set worst_register $register
      }
    }
    puts [format "Clock %s: %d port registers, farthest from the mean %+.1f (%s)" \
      $name $count $worst_offset $worst_register]

    # Each SRAM's clock against the registers that drive its inputs
    foreach clock_pin $sram_clocks {
      if { [lsearch [get_property $clock_pin clocks] $clock] < 0 } {
        continue
      }
      set macro [get_cells -of_objects $clock_pin]
      set drivers {}
      foreach input [get_pins -of_objects $macro -filter "direction == input"] {
        if { $input == $clock_pin } {
          continue
        }
        foreach start [get_fanin -to $input -startpoints_only] {
          if { [catch { get_cells -of_objects $start } driver_cell] } {
            continue
          }
          set driver [get_full_name $driver_cell]
          if { [dict exists $times $driver] } {
            dict set drivers $driver [dict get $times $driver]
          }
        }
      }
      set sram_time [arrival $clock_pin]
      if { [dict size $drivers] == 0 || $sram_time == "" } {
        puts "Clock $name: [get_full_name $macro] clock or input registers not timed"
        continue
      }
      set driver_times [dict values $drivers]
      puts [format "Clock %s: %s clock %.1f, its %d input registers %.1f to %.1f" $name \
        [get_full_name $macro] $sram_time [dict size $drivers] [tcl::mathfunc::min {*}$driver_times] \
        [tcl::mathfunc::max {*}$driver_times]]
    }
  }
  report_clock_skew -digits 1 > $out.skew.rpt
}

# Route once for the congestion, where asked
if { [info exists ::env(LAYOUT_ROUTE)] && $::env(LAYOUT_ROUTE) } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $out.congestion.rpt -verbose
}
