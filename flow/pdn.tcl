# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves both at zero, which stops the flow's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Find the macro row and the logic band below it
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set macros {}
set band_top $core_height
set band_area [expr { $core_width * $core_height }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    set box [$inst getBBox]
    set band_top [expr { min($band_top, ([$box yMin] - [$core yMin]) / double($dbu) - $halo_y) }]
    set band_area [expr { $band_area - ([$box dx] / double($dbu) + 2 * $halo_x) * ([$box dy] / double($dbu) + 2 * $halo_y) }]
  }
}
set row_bottom [expr { $band_top + $halo_y }]

# Size the grid at the sign-off's power corner (TT, 0.7 V), to 70% of the 2% limit
set supply 0.70
set target [expr { 0.7 * 0.02 * $supply }]
set rail_budget [expr { 0.65 * $target }]
set strap_budget [expr { 0.10 * $target }]
set mesh_budget [expr { 0.15 * $target }]

# Take the loads from the sign-off's power report of the workload on the first routed layout
# The standard cells drew 8.45 mW at TT, and their SS leakage (0.73 mW) is added as a margin.
# The densest loads are a top-level clock buffer (40 uW on 2 um of one rail pair) and the SRAM
# port registers at a pin edge with their clock buffer (53 uW on 7 um). Each macro drew its
# Liberty power (2.95 to 3.00 mW) plus the power that the specification adds for its size.
set cell_density [expr { (8.45e-3 + 0.73e-3) / $supply / $band_area }]
set point_current [expr { 40e-6 / $supply }]
set edge_current [expr { 53e-6 / $supply / 7.0 }]
set macro_power {fakeram7_256x32 4.15e-3 fakeram_256x128 5.48e-3 fakeram7_256x256 7.00e-3}

# Resistances of the kit: ohm per square of each metal, ohm per cut of each via layer
set sheet {M1 1.268 M2 0.832 M4 0.487 M5 0.463 M6 0.380 M8 0.401 M9 0.401}
set cut {V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set rail_width 0.018
set m5_width 0.216
set m6_width 0.544
set macro_strap_width 0.504
set mesh_width 1.6
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set rail_ohm [expr { 1.0 / ($rail_width / [dict get $sheet M1] + $rail_width / [dict get $sheet M2]) }]
set m5_ohm [expr { [dict get $sheet M5] / $m5_width }]
set m6_ohm [expr { [dict get $sheet M6] / $m6_width }]
set macro_strap_ohm [expr { [dict get $sheet M5] / $macro_strap_width }]
set mesh_ohm [expr { [dict get $sheet M8] / $mesh_width }]

# Space the M5 pairs so that a rail drops its budget with the clock buffer midway between two
# pairs on top of the mean load of the two rows that it feeds: I*r*L/4 + J*2h*r*L^2/8
set a [expr { $cell_density * 2 * $row_height * $rail_ohm / 8 }]
set b [expr { $point_current * $rail_ohm / 4 }]
set m5_pitch_max [expr { (sqrt($b * $b + 4 * $a * $rail_budget) - $b) / (2 * $a) }]

# Put a pair beside each macro pin edge, as far from the pins as the port registers allow
# The rails end at the halo, so the registers between pair and halo hang on a cantilever with the
# clock buffer at its tip: I*r*g + l*r*g^2/2.
set a [expr { $edge_current * $rail_ohm / 2 }]
set b [expr { $point_current * $rail_ohm }]
set edge_gap [expr { (sqrt($b * $b + 4 * $a * $rail_budget) - $b) / (2 * $a) }]

# Space the M6 pairs of the band so that M5 carries the clock buffer and the mean load between them
set a [expr { $cell_density * $m5_pitch_max * $m5_ohm / 8 }]
set b [expr { $point_current * $m5_ohm / 4 }]
set m6_pitch_max [expr { (sqrt($b * $b + 4 * $a * $strap_budget) - $b) / (2 * $a) }]

# Space the M8 pairs of the macro row, where no rails take a share of the budget: the four sets of
# straps over a macro reach the nearest pair even from the macro's end (J*s*r*L^2/2), and M8 reaches
# the M9 pair over the macro's centre within the mesh budget (J*L*r*(W/2)^2/2)
set m8_pitch_max $core_height
set strap_load 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set density [expr { [dict get $macro_power [$master getName]] / $supply / ($width * [$master getHeight] / double($dbu)) }]
  set strap_pitch [expr { sqrt(2 * $rail_budget / ($density * $width / 4 * $macro_strap_ohm)) }]
  set mesh_pitch [expr { 2 * $mesh_budget / ($density * $mesh_ohm * pow($width / 2, 2)) }]
  set m8_pitch_max [expr { min($m8_pitch_max, $strap_pitch, $mesh_pitch) }]
  set strap_load [expr { max($strap_load, $density * $width / 4) }]
}

# Let M6 reach the M9 pairs within the mesh budget: J*P*r*S^2/8
# The M9 pairs are the block's pins and are fed along their length, so M9 itself only joins the
# layers below; each parent bump grid adds its own M9 drop.
set m9_gap_max [expr { sqrt(8 * $mesh_budget / ($cell_density * $m6_pitch_max * $m6_ohm)) }]

puts [format "Power grid: %.2f uA/um2 in %.0f um2 of cells, pitches at most M5 %.1f, M6 %.1f, M8 %.1f um,\
  M9 gaps %.1f um, edge pairs %.1f um from the halo" [expr { $cell_density * 1e6 }] $band_area \
  $m5_pitch_max $m6_pitch_max $m8_pitch_max $m9_gap_max $edge_gap]

# Snap a length to twice the track pitch of a layer
proc snap_down { layer length } {
  set step [expr { 2.0 * [[[ord::get_db_tech] findLayer $layer] getPitch] / [[ord::get_db_block] getDbUnitsPerMicron] }]
  return [expr { floor($length / $step + 1e-6) * $step }]
}

# Pitch of pairs that start and end at an edge of a span, no wider than the most allowed
proc edge_pitch { layer span edge pair pitch_max } {
  set count [expr { int(ceil(($span - 2 * $edge - $pair) / $pitch_max)) }]
  return [snap_down $layer [expr { ($span - 2 * $edge - $pair) / $count }]]
}

# Keep the M5 pairs of the band off the channel in front of each macro pin edge, where the
# router reaches the pins, and off the edge pair; a pair that runs into a halo ends there
set m5_space 0.096
set m5_edge 2.0
set m5_pair [expr { 2 * $m5_width + $m5_space }]
set keepouts {}
set footprints {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr { ([$box xMin] - [$core xMin]) / double($dbu) }]
  set right [expr { ([$box xMax] - [$core xMin]) / double($dbu) }]
  lappend footprints [list [expr { $left - $halo_x }] [expr { $right + $halo_x }]]
  if { [$inst getOrient] in {R0 MX} } {
    lappend keepouts [list [expr { $left - $halo_x - $edge_gap - $m5_pair - 0.5 }] $left]
  } else {
    lappend keepouts [list $right [expr { $right + $halo_x + $edge_gap + $m5_pair + 0.5 }]]
  }
}

# Lay the M5 pairs from a pair at each core edge, at the widest allowed pitch that clears them
set count [expr { int(ceil(($core_width - 2 * $m5_edge - $m5_pair) / $m5_pitch_max)) }]
for { set tries 0 } { $tries < 10 } { incr tries; incr count } {
  set m5_pitch [snap_down M5 [expr { ($core_width - 2 * $m5_edge - $m5_pair) / $count }]]
  set clear 1
  for { set k 0 } { $k <= $count } { incr k } {
    set left [expr { $m5_edge + $k * $m5_pitch }]
    set right [expr { $left + $m5_pair }]
    set inside 0
    foreach zone $footprints {
      if { $right > [lindex $zone 0] && $left < [lindex $zone 1] } { set inside 1 }
    }
    foreach zone $keepouts {
      if { !$inside && $right > [lindex $zone 0] && $left < [lindex $zone 1] } { set clear 0 }
    }
  }
  if { $clear } { break }
}
if { !$clear } {
  utl::error FLW 9011 "Power grid: no M5 pitch up to $m5_pitch_max um clears the macro pin edges"
}

# Fit the M6 pairs to the band and the M8 pairs to the macro row, each with a pair at both ends
set m6_space 0.128
set m6_edge 0.5
set m6_pair [expr { 2 * $m6_width + $m6_space }]
set m6_pitch [edge_pitch M6 $band_top $m6_edge $m6_pair $m6_pitch_max]
set m6_count [expr { int(round(($band_top - 2 * $m6_edge - $m6_pair) / $m6_pitch)) + 1 }]
set mesh_space 1.2
set mesh_edge 0.5
set mesh_pair [expr { 2 * $mesh_width + $mesh_space }]
set m8_pitch [edge_pitch M8 [expr { $core_height - $row_bottom }] $mesh_edge $mesh_pair $m8_pitch_max]

# Check the vias at their largest currents: the clock buffer through the stack from a rail to M6
# (one row of cuts across the strap), and a macro strap's share through the stack from M5 to M8
set rail_stack_ohm [expr { [dict get $cut V2] / floor($m5_width / 0.036) + [dict get $cut V3] / floor($m5_width / 0.058)
  + [dict get $cut V4] / floor($m5_width / 0.058) + [dict get $cut V5] / 4 }]
set macro_stack_ohm [expr { ([dict get $cut V5] + [dict get $cut V6] + [dict get $cut V7])
  / (3 * floor($macro_strap_width / 0.114)) }]
set via_drop [expr { max($point_current * $rail_stack_ohm, $strap_load * $m8_pitch * $macro_stack_ohm) }]
if { $via_drop > 0.1 * $target } {
  utl::error FLW 9010 "Power grid: the vias drop [format %.2f [expr { $via_drop * 1e3 }]] mV"
}

# Put M9 pairs at both core edges, over each macro column and over each channel between columns
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  set column [list [expr { ([$box xMin] - [$core xMin]) / double($dbu) }] [expr { ([$box xMax] - [$core xMin]) / double($dbu) }]]
  if { $column ni $columns } {
    lappend columns $column
  }
}
set low [expr { $mesh_edge + $mesh_pair / 2 }]
set high [expr { $core_width - $mesh_edge - $mesh_pair / 2 - $mesh_width / 2 }]
set centers [list $low $high]
set previous {}
foreach column [lsort -real -index 0 $columns] {
  lappend centers [expr { ([lindex $column 0] + [lindex $column 1]) / 2 }]
  if { $previous ne "" && [lindex $column 0] - $previous > 8 } {
    lappend centers [expr { ($previous + [lindex $column 0]) / 2 }]
  }
  set previous [lindex $column 1]
}
set m9_centers {}
foreach center [lsort -real $centers] {
  set center [expr { min($high, max($low, $center)) }]
  if { [llength $m9_centers] && $center - [lindex $m9_centers end] < $mesh_pair + 1.0 } {
    if { $center == $high } {
      lset m9_centers end $high
    }
    continue
  }
  if { [llength $m9_centers] && $center - [lindex $m9_centers end] > $m9_gap_max } {
    utl::error FLW 9012 "Power grid: M9 pairs at [lindex $m9_centers end] and $center um are over $m9_gap_max um apart"
  }
  lappend m9_centers $center
}
puts [format "Power grid: M5 pairs %.3f um apart, M6 %.3f um (%d in the band), M8 %.3f um, vias %.2f mV,\
  M9 pairs at %s" $m5_pitch $m6_pitch $m6_count $m8_pitch [expr { $via_drop * 1e3 }] \
  [join [lmap x $m9_centers { format %.1f $x }] ", "]]

# Build the core grid with its pins on the M9 straps
# The offsets give the centre of the first strap of a pair, from the core's lower left corner.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_space -pitch $m5_pitch \
  -offset [expr { $m5_edge + $m5_width / 2 }]
set edge_offsets {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getOrient] in {R0 MX} } {
    set left [expr { ([$box xMin] - [$core xMin]) / double($dbu) - $halo_x - $edge_gap - $m5_pair }]
  } else {
    set left [expr { ([$box xMax] - [$core xMin]) / double($dbu) + $halo_x + $edge_gap }]
  }
  set offset [snap_down M5 [expr { $left + $m5_width / 2 }]]
  if { $offset ni $edge_offsets } {
    lappend edge_offsets $offset
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_space -pitch [expr { 2 * $m5_pair }] \
      -offset $offset -number_of_straps 1
  }
}
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_space -pitch $m6_pitch \
  -offset [expr { $m6_edge + $m6_width / 2 }] -number_of_straps $m6_count
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_space -pitch $m8_pitch \
  -offset [snap_down M8 [expr { $row_bottom + $mesh_edge + $mesh_width / 2 }]]
foreach center $m9_centers {
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_space -pitch [expr { 2 * $mesh_pair }] \
    -offset [snap_down M9 [expr { $center - $mesh_pair / 2 + $mesh_width / 2 }]] -number_of_straps 1
}

# Join the layers; the cut pitches keep the V5 to V8 cuts at the spacing of the rule deck
# Limit the stacks from M5 to M8 to three rows of cuts, so that their pads on M6 and M7 leave
# the tracks over the macro row to the signals; full stacks under each M8 pair took a third of M6.
# Limit the stacks from M6 to M9 to five columns, since a pad as wide as M9 breaks the deck's
# largest M7 width (0.64 um, rule M7.W.2).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 3
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114 -max_columns 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach each macro from its M4 pins with four sets of M5 straps, kept off its pin edge
# The M4 pins carry the current of the strip by the edge with a drop of a few microvolts.
set pin_gap 4.0
set macro_masters {}
foreach inst $macros {
  dict set macro_masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $macro_masters {
  set width [expr { [$master getWidth] / double($dbu) }]
  set pitch [snap_down M5 [expr { $width / 4 }]]
  set gap [expr { min($pin_gap, $width / 8) }]
  set count [expr { int(floor(($width - $gap - 0.5 - $macro_strap_width - $pitch / 2) / $pitch)) + 1 }]
  set west [snap_down M5 [expr { $gap + $macro_strap_width / 2 }]]
  set east [snap_down M5 [expr { $width - $gap - $macro_strap_width / 2 - $pitch / 2 - ($count - 1) * $pitch }]]
  foreach {side orients offset} [list west {R0 MX} $west east {MY R180} $east] {
    define_pdn_grid -name macro_${name}_$side -macro -cells $name -orient $orients -halo [list $halo_x $halo_y] \
      -voltage_domains CORE
    add_pdn_stripe -grid macro_${name}_$side -layer M5 -width $macro_strap_width -pitch $pitch -offset $offset \
      -number_of_straps $count
    add_pdn_connect -grid macro_${name}_$side -layers {M4 M5}
    add_pdn_connect -grid macro_${name}_$side -layers {M5 M8} -cut_pitch 0.114 -max_rows 3
  }
}
