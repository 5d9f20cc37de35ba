# Hold repair on the extracted wires

# Take the global routes as they stand, so that the changed nets can be routed again
global_route -start_incremental

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_route_hold.spef

# Delay each hold endpoint under the margin by a buffer ahead of its pin
set margin $::env(ROUTE_HOLD_MARGIN)
set block [ord::get_db_block]
set new_names {}
for { set round 1 } { $round <= 3 } { incr round } {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
  if { [llength $paths] == 0 } {
    break
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
    set cell [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_route -net_name hold_route]
    dict set new_names [get_full_name $cell] 1
  }
}
puts "route_hold: [dict size $new_names] buffers for hold under $margin ps"
global_connect

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -droute_end_iter 64 -verbose 1
