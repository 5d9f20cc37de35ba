# ECO: hold repair of a routed layout

source $::env(SCRIPTS_DIR)/util.tcl
set margin $::env(HOLD_SLACK_MARGIN)

# Paths from input ports may take a wider margin
# In release 1.5's layouts the sign-off read a scan_in path 0.3 ps below this stage's 10 ps.
set port_margin $margin
if { [info exists ::env(ECO_PORT_HOLD_MARGIN)] && $::env(ECO_PORT_HOLD_MARGIN) ne "" } {
  set port_margin $::env(ECO_PORT_HOLD_MARGIN)
}
set modes {func shift}
set corners {fast typical}

# Read the fast libraries first, then the typical ones
# The first library read of a cell links it. The typical RVT XNOR2 and XOR2 lack an arc of the
# fast ones, so that arc is timed from the fast tables at the typical corner too, which is early.
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
  }
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Note where each cell of the start stands, and its master
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Read the wires of the routed layout as the sign-off extracts them
# The flow's hold repair met the margin on estimated wires, which read some paths up to 11 ps
# slower than extraction. The router's own extraction still reads some 2.5 ps slower than the
# sign-off's, so the parasitics come from the open extractor (ECO_SPEF).
read_spef -name routed $::env(ECO_SPEF)

# Time each mode at both corners, one scene each, with the port delays counted from the tree
set ::clock_tree_built 1
set scenes {}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef routed
    lappend scenes ${mode}_$corner
  }
  read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# Find the hold endpoints under the margin in the given scenes, each with its least slack, and
# those of paths from input ports under the port margin
proc hold_endpoints { scenes margin } {
  set found {}
  foreach scene $scenes {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $margin]
    if { $::port_margin > $margin } {
      lappend paths {*}[find_timing_paths -path_delay min -scenes $scene -from [all_inputs -no_clocks] \
                          -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::port_margin]
    }
    foreach path $paths {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if { ![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1] } {
        dict set found $name [list $pin $slack]
      }
    }
  }
  return $found
}

# Find the worst slack of one scene, early or late
proc worst_slack_of { scene path_delay } {
  set worst ""
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Report each scene's count under the margin and its worst hold and setup
proc report_hold { label scenes margin } {
  foreach scene $scenes {
    puts [format "Hold %s: %-14s %4d endpoints under %g ps, worst hold %7.2f ps, worst setup %7.2f ps" \
      $label $scene [dict size [hold_endpoints $scene $margin]] $margin [worst_slack_of $scene min] \
      [worst_slack_of $scene max]]
  }
  return [hold_endpoints $scenes $margin]
}
if { $port_margin > $margin } {
  puts "Hold: paths from input ports keep $port_margin ps"
}
set before [report_hold before $scenes $margin]

# Delay each endpoint under the margin by a buffer ahead of its pin, in rounds until none is left
# The RVT BUFx2 is the cell of the flow's own hold repair, and a buffer right at the pin changes no
# other path.
set buffer_cell BUFx2_ASAP7_75t_R
set new_cells {}
set loads {}
set touched {}
set pending [hold_endpoints $scenes $margin]
for { set round 1 } { $round <= 3 && [dict size $pending] > 0 } { incr round } {
  set worst_first [lsort -real -index 2 [lmap {name entry} $pending { list $name {*}$entry }]]
  foreach entry $worst_first {
    lassign $entry name pin slack
    set driver_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
    if { !$placed } {
      error "hold.tcl: $name has no place"
    }
    set cell [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_eco -net_name hold_eco]
    set inst [sta::sta_to_db_inst $cell]
    lappend new_cells $inst
    dict set loads [$inst getName] $name
    dict set touched [$driver_net getName] 1
    dict set touched [[[$inst findITerm Y] getNet] getName] 1
    puts [format "Hold round %d: %-44s %7.2f ps, %s" $round $name $slack [$inst getName]]
  }
  set pending [hold_endpoints $scenes $margin]
}

# Give the new cells their supplies
global_connect

# Legalize the new cells alone: every other cell is locked while the placer runs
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
    puts "Hold: start cell $name moved, changed or went away"
    incr changed
  }
}
if { $changed > 0 } {
  error "hold.tcl: $changed cells of the start moved or changed"
}

# List the new cells where they stand
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "Hold cell: %-16s %-18s at %8.3f %8.3f ahead of %s" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [dict get $loads [$inst getName]]]
}

# Time the result on the legal places; the new and changed nets are estimated until they are routed
set after [report_hold after $scenes $margin]
puts "Hold: [llength $new_cells] cells inserted, [dict size $before] endpoints under $margin ps before,\
  [dict size $after] after,\
  [llength [$block getInsts]] cells in all against [dict size $start_places]"
if { [dict size $after] > 0 } {
  error "hold.tcl: [dict size $after] endpoints remain under $margin ps"
}

# Keep the nets whose pins changed for the router
set file [open $::env(ECO_OUT_NETS) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "Hold: [dict size $touched] nets to route again"
write_db $::env(ECO_OUT)
