# Register clock slews of a placed clock tree at SS, by the clock gate or port above each leaf
#
# Reads a database after the tree is built (before routing) with the SS libraries, estimates
# the wires from the placement, and prints the number of register clock pins whose slew is over
# LEAF_SLEW_PS (default 38), the worst of them, and the count under each clock gate or clock
# port that the tree's buffers hang from. SRAM clock pins are left out, since their own chains
# drive them. Environment: LEAF_ODB (the database), LEAF_SDC (its constraints).

set platform /opt/orfs/flow/platforms/asap7
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr { $group eq "INVBUF" ? "220122" : "211120" }]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(LEAF_ODB)
read_sdc $::env(LEAF_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set limit [expr { [info exists ::env(LEAF_SLEW_PS)] ? $::env(LEAF_SLEW_PS) : 38.0 }]

# The gate or port above a pin: climb through the tree's buffers and inverters
proc tree_root {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return [get_full_name [get_ports -of_objects $net]]
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      return [get_full_name $driver]
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
  }
  error "clock_leaf_slews: no gate or port above [get_full_name $pin] within 64 cells"
}

set registers 0
set over {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  if {[string match "*u_macro/*" [get_full_name $pin]]} { continue }
  incr registers
  set slew [get_property $pin slew_max]
  if {$slew > $limit} { lappend over [list $slew $pin] }
}
if {$registers == 0} { error "clock_leaf_slews: no register clock pins" }
set over [lsort -real -decreasing -index 0 $over]
puts [format "clock_leaf_slews: %d of %d register clock pins over %.1f ps" [llength $over] $registers $limit]
foreach entry [lrange $over 0 4] {
  puts [format "  %.1f ps  %s" [lindex $entry 0] [get_full_name [lindex $entry 1]]]
}
set roots [dict create]
foreach entry $over {
  dict incr roots [tree_root [lindex $entry 1]]
}
foreach {root count} [lsort -stride 2 -index 1 -integer -decreasing $roots] {
  puts [format "  %5d under %s" $count $root]
}
