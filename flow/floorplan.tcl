# Engine outline

# Sum cell and macro area, each plain flop at the size of its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regsub {^DFFHQN(x\d+_ASAP7_75t_)} [$master getName] {SDFH\1} scan_name] } {
    set master [[ord::get_db] findMaster $scan_name]
    incr flop_count
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
puts [format "Floorplan: %.0f um2 of cells (%d flops as scan flops), %.0f um2 of macros" \
  $cell_area $flop_count $macro_area]

# Size the core for the target utilization and the die, the block's outline, for the aspect ratio
# With a margin m all round and the die w/h wide, the core is w/h * (h + 2m) - 2m wide.
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set ratio [expr { 1.0 / $::env(CORE_ASPECT_RATIO) }]
set margin $::env(CORE_MARGIN)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set offset [expr { 2 * $margin * ($ratio - 1) }]
set core_height [expr { (-$offset + sqrt($offset * $offset + 4 * $ratio * $core_area)) / (2 * $ratio) }]

# Round the derived die to 8 rows in height and 8 sites in width
# The core top then lies on the M4 track grid (45 tracks of 0.048 um in 2.16 um), so the M4 pins
# of macros flush with it are on track too. The margin is a whole number of such steps.
set derived_height [expr { round(($core_height + 2 * $margin) / 2.16) * 2.16 }]
set derived_width [expr { round($ratio * $derived_height / 0.432) * 0.432 }]
puts [format "Floorplan: this netlist derives a die of %.3f x %.3f um" $derived_width $derived_height]

# Build the frozen outline whatever the netlist derives
# Chip integration plans with this outline, so a netlist that derives another one is only reported.
lassign $::env(FROZEN_DIE) die_width die_height
if { abs($derived_width - $die_width) > 0.001 || abs($derived_height - $die_height) > 0.001 } {
  puts [format "Floorplan: the derived die differs from the frozen %.3f x %.3f um, which is built" \
    $die_width $die_height]
}
set core_width [expr { $die_width - 2 * $margin }]
set core_height [expr { $die_height - 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $core_width }] \
  [expr { $margin + $core_height }]]
puts [format "Floorplan: die %.3f x %.3f um (aspect %.4f), core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height [expr { $die_width / $die_height }] $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

# Hand the outline to the flow's own initialize_floorplan in place of its utilization method
unset ::env(CORE_UTILIZATION)
