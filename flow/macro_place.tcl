# Macro row along the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Find the nine macros by their instance and master names
set expected {
  u_point_store fakeram_256x128
  u_hash_grid fakeram_256x128
  u_neighbors0 fakeram7_256x256
  u_neighbors1 fakeram7_256x256
  u_normals fakeram_256x128
  u_labels0 fakeram7_256x32
  u_labels1 fakeram7_256x32
  u_labels2 fakeram7_256x32
  u_labels3 fakeram7_256x32
}
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {^(u_\w+)[./]u_macro$} [$inst getName] -> owner]
       || ![dict exists $expected $owner]
       || [dict get $expected $owner] != [[$inst getMaster] getName] } {
    utl::error FLW 9002 "Unexpected macro [$inst getName] ([[$inst getMaster] getName])"
  }
  dict set macros $owner $inst
}
if { [dict size $macros] != [dict size $expected] } {
  utl::error FLW 9003 "Found [dict size $macros] of the [dict size $expected] macros"
}

# Columns in data-flow order from west to east, each listed from the top down
# The fakeram pins lie on the west edge (R0). Mirrored (MY) columns face the next R0 column
# across a shared channel, and the point store faces the channel along the west edge.
set columns {
  {R0 u_point_store}
  {MY u_hash_grid}
  {R0 u_neighbors0}
  {MY u_neighbors1}
  {R0 u_normals}
  {MY u_labels0 u_labels1}
  {R0 u_labels2 u_labels3}
}

# Measure each column and count the signal pins that face each channel
set macro_width 0.0
set channel_pins {}
set pins 0
foreach column $columns {
  set orientation [lindex $column 0]
  set first [dict get $macros [lindex $column 1]]
  set width [expr { [[$first getMaster] getWidth] / double($dbu) }]
  set macro_width [expr { $macro_width + $width }]
  set column_pins 0
  foreach owner [lrange $column 1 end] {
    foreach mterm [[[dict get $macros $owner] getMaster] getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" } {
        incr column_pins
      }
    }
  }
  if { $orientation == "R0" } {
    lappend channel_pins [expr { $pins + $column_pins }]
    set pins 0
  } else {
    set pins $column_pins
  }
}

# Share the free width among the channels by the pins they serve
# Rows under 14 um beside a macro get no taps, so each channel keeps 14 um of rows
# inside the row halo on both sides.
set halo_x $::env(MACRO_ROWS_HALO_X)
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]
set min_channel [expr { ceil((14.0 + 2 * $halo_x) / $site_width) * $site_width }]
set spare [expr { $core_right - $core_left - $macro_width - [llength $channel_pins] * $min_channel }]
if { $spare < 0 } {
  utl::error FLW 9004 [format "The macro row needs %.2f um more core width" [expr { -$spare }]]
}
set all_pins [tcl::mathop::+ {*}$channel_pins]
set channels {}
foreach count $channel_pins {
  set share [expr { floor($spare * $count / $all_pins / $site_width) * $site_width }]
  lappend channels [expr { $min_channel + $share }]
}

# The last column stands flush with the east edge, so rounding goes to the last channel
set used [expr { $macro_width + [tcl::mathop::+ {*}$channels] }]
lset channels end [expr { [lindex $channels end] + $core_right - $core_left - $used }]

# Place the columns from west to east, each flush with the north edge
# Stacked macros stand ten M4 tracks apart: where they abutted, wires to the pins beside the joint
# broke the M4 spacing to the other macro in detailed routing.
set stack_gap 0.48
set x $core_left
set channel 0
foreach column $columns {
  set orientation [lindex $column 0]
  if { $orientation == "R0" } {
    puts [format "Macro row: channel of %.3f um at x = %.3f" [lindex $channels $channel] $x]
    set x [expr { $x + [lindex $channels $channel] }]
    incr channel
  }
  set y $core_top
  foreach owner [lrange $column 1 end] {
    set inst [dict get $macros $owner]
    set master [$inst getMaster]
    set y [expr { $y - [$master getHeight] / double($dbu) }]
    set location [list [format %.3f $x] [format %.3f $y]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro row: %-24s %-17s %s at (%.3f, %.3f)" [$inst getName] [$master getName] \
      $orientation $x $y]
    set y [expr { $y - $stack_gap }]
  }
  set x [expr { $x + [[$inst getMaster] getWidth] / double($dbu) }]
}

# Check the pins of every macro against the M4 tracks
set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set track_origin [lindex [$tracks getGridPatternY 0] 0]
set track_step [lindex [$tracks getGridPatternY 0] 2]
dict for {owner inst} $macros {
  set off_track 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { ($centre - $track_origin) % $track_step != 0 } {
      incr off_track
    }
  }
  if { $off_track > 0 } {
    utl::error FLW 9005 "[$inst getName]: $off_track pins off the M4 tracks"
  }
}
puts "Macro row: all macro pins on M4 tracks"
