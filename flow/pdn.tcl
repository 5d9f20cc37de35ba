# Power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves both at zero, which stops the flow's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Take the current density of the densest macro at its planned power for the whole core
set macro_power {fakeram7_256x32 1.2e-3 fakeram_256x128 2.5e-3 fakeram7_256x256 4.0e-3}
set supply $::env(VOLTAGE)
set current_density 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    set density [expr { [dict get $macro_power [$master getName]] / $supply / $area }]
    set current_density [expr { max($current_density, $density) }]
  }
}

# Split the 2% drop budget equally between the rails, the M5 straps and the M6 straps
# Each level is a wire fed at both ends under an even load, so its drop is j * w * r * L^2 / 8
# for a load strip of width w and a wire of r ohm/um. Vias and the M8/M9 mesh are left out.
set budget [expr { 0.02 * $supply / 3 }]
proc ohm_per_um { layer width } {
  return [expr { [[[[ord::get_db] getTech] findLayer $layer] getResistance] / $width }]
}
proc snap_pitch { layer pitch } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr { 2.0 * [[[[ord::get_db] getTech] findLayer $layer] getPitch] / double($dbu) }]
  return [expr { floor($pitch / $step) * $step }]
}
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set rail_width 0.018
set rail_ohm [expr { 1.0 / (1.0 / [ohm_per_um M1 $rail_width] + 1.0 / [ohm_per_um M2 $rail_width]) }]
set m5_width 0.504
set m6_width 0.544
set mesh_width 1.6
set m5_pitch [snap_pitch M5 [expr { sqrt(8 * $budget / ($current_density * $row_height * $rail_ohm)) }]]
set m6_pitch [snap_pitch M6 [expr { sqrt(8 * $budget / ($current_density * $m5_pitch \
  * [ohm_per_um M5 $m5_width])) }]]
set m9_pitch [snap_pitch M9 [expr { sqrt(8 * $budget / ($current_density * $m6_pitch \
  * [ohm_per_um M6 $m6_width])) }]]
puts [format "Power grid: %.2f uA/um2 at %.2f V, straps M5 %.3f um, M6 %.3f um, M9 %.3f um apart" \
  [expr { $current_density * 1e6 }] $supply $m5_pitch $m6_pitch $m9_pitch]

# Lay the M8 straps into the gaps between M6 straps, so that no via stack from M6 up meets them
set m6_offset [expr { $m6_pitch / 4 }]
set m8_pitch [expr { max(1, round($m9_pitch / $m6_pitch)) * $m6_pitch }]
set m8_offset [expr { $m6_offset + $m6_pitch / 4 - $mesh_width / 2 }]

# Build the core grid with its pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr { $m5_pitch / 4 }]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $m9_pitch -offset [expr { $m9_pitch / 4 }]

# Join the layers; the cut pitches keep the V6 to V8 cuts at the spacing of the rule deck
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach each macro from its M4 supply pins with M5 straps, at least two pairs over the narrowest
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macro_masters [[$inst getMaster] getName] [$inst getMaster]
  }
}
dict for {name master} $macro_masters {
  set width [expr { [$master getWidth] / double($dbu) }]
  set pitch [snap_pitch M5 [expr { min($m5_pitch, $width / 2) }]]
  define_pdn_grid -name macro_$name -macro -cells $name -halo $halo -voltage_domains CORE
  add_pdn_stripe -grid macro_$name -layer M5 -width $m5_width -pitch $pitch -offset [expr { $pitch / 4 }]
  add_pdn_connect -grid macro_$name -layers {M4 M5}
  add_pdn_connect -grid macro_$name -layers {M5 M6}
}
