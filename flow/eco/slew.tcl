# ECO: slew repair of a routed layout

source $::env(SCRIPTS_DIR)/util.tcl

# Read the slow libraries alone, so that no other corner's tables stand in for them
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Note where each cell of the start stands, and its master
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Time the functional mode at SS on the wires as the sign-off extracts them
# The router's own extraction read a net into both neighbour-list wrappers under the 320 ps limit
# that the sign-off's read at 340 ps. Nets that the hold stage changed are estimated.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]

# List the pins over the slew limit less the margin, and the nets they stand on
set margin $::env(ECO_SLEW_MARGIN_PS)
proc slew_nets { margin } {
  set report [file join $::env(RESULTS_DIR) slew_violators.rpt]
  set_max_transition [expr { 320.0 - $margin }] [current_design]
  report_check_types -max_slew -violators > $report
  set found {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line whole pin_name slew] } {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      if { $pin eq "" } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      dict set found [get_full_name $net] $net
    }
  }
  close $file
  return $found
}

# Put a strong buffer at each such net's driver, so that the buffer drives the net's wires
# The buffer stands at the driver's pin, which then sees a short wire and one input.
set buffer_cell BUFx6f_ASAP7_75t_R
set new_cells {}
set touched {}
set pending [slew_nets $margin]
puts "Slew: [dict size $pending] nets over [expr { 320 - $margin }] ps at SS"
for { set round 1 } { $round <= 2 && [dict size $pending] > 0 } { incr round } {
  dict for {name net} $pending {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if { [llength $driver] != 1 || [llength $loads] == 0 } {
      error "slew.tcl: $name has no single driving cell pin"
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] placed x y
    set cell [insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_eco -net_name slew_eco]
    set inst [sta::sta_to_db_inst $cell]
    lappend new_cells $inst
    dict set touched $name 1
    dict set touched [[[$inst findITerm Y] getNet] getName] 1
    puts [format "Slew round %d: %-40s %3d loads, %s" $round $name [llength $loads] [$inst getName]]
  }
  set pending [slew_nets $margin]
}

# Give the new cells their supplies and legalize them alone
global_connect
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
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
check_placement -verbose

# Stop if a cell of the start moved, changed its master or went away
set changed 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || $place ne [list [$inst getLocation] [[$inst getMaster] getName]] } {
    puts "Slew: start cell $name moved, changed or went away"
    incr changed
  }
}
if { $changed > 0 } {
  error "slew.tcl: $changed cells of the start moved or changed"
}

# Check the result on the legal places and report the worst setup it leaves
set after [slew_nets $margin]
puts "Slew: [llength $new_cells] buffers inserted, [dict size $after] nets left over [expr { 320 - $margin }] ps"
report_worst_slack -max
if { [dict size $after] > 0 } {
  error "slew.tcl: [dict size $after] nets remain over the limit less the margin"
}

# Keep the hold stage's nets and these for the router
set nets [split [string trim [read [open $::env(ECO_IN_NETS)]]] \n]
foreach name [dict keys $touched] {
  lappend nets $name
}
set file [open $::env(ECO_OUT_NETS) w]
puts $file [join [lsort -unique $nets] \n]
close $file
puts "Slew: [llength [lsort -unique $nets]] nets to route again"
write_db $::env(ECO_OUT)
