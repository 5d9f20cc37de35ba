# Clock network walk

# Walk every clock from its sources to the sinks, through buffers, inverters, logic and clock gates
# Each sink gets the net that drives it (its leaf) and the number of clock gates above it. A gate's
# level counts the gates from the source down to it, itself included.
proc walk_clock_network { } {
  set ::network_cells {}
  set ::network_sinks {}
  set ::network_data_pins {}
  set cells_seen {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set queue {}
    foreach source [get_property $clock sources] {
      lappend queue [list [get_nets -of_objects $source] 0]
    }
    set nets_seen {}
    while { [llength $queue] > 0 } {
      lassign [lindex $queue 0] net level
      set queue [lrange $queue 1 end]
      set net_name [get_full_name $net]
      if { [dict exists $nets_seen $net_name] } {
        continue
      }
      dict set nets_seen $net_name 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set pin_name [get_full_name $pin]

        # Sinks: register and macro clock pins
        if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
          dict set ::network_sinks $pin_name [list $clock_name macro $net_name $level]
          continue
        }
        if { [get_property $pin is_register_clock] } {
          dict set ::network_sinks $pin_name [list $clock_name register $net_name $level]
          continue
        }

        # A clock on a data pin ends the walk there
        set gate [get_property $cell is_clock_gate]
        if { ($gate && ![get_property $pin is_clock]) || (!$gate && [get_property $cell is_sequential]) } {
          lappend ::network_data_pins [list $clock_name $pin_name]
          continue
        }

        # Cells of the network, followed once through their outputs
        if { [dict exists $cells_seen $cell_name] } {
          continue
        }
        dict set cells_seen $cell_name 1
        if { $gate } {
          set role gate
          set below [expr { $level + 1 }]
        } else {
          if { [get_property $cell is_buffer] } {
            set role buffer
          } elseif { [get_property $cell is_inverter] } {
            set role inverter
          } else {
            set role logic
          }
          set below $level
        }
        lappend ::network_cells [list $clock_name $role $cell_name $master $below]
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if { $output_net ne "" } {
            lappend queue [list $output_net $below]
          }
        }
      }
    }
  }
}
