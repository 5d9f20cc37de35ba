# Placement repair of release 1.5

source $::env(PROJECT_DIR)/flow/resize.tcl

# Move the core reset synchronizer to the centre of its loads
# Its output reaches nearly every register of clk, and from the west edge the buffered fanout
# started the worst setup path of release 1.4. The detailed placement legalizes the move.
set block [ord::get_db_block]
set bypass [$block findInst $::env(RESET_SYNCHRONIZER).u_bypass]
if { $bypass == "NULL" } {
  utl::error FLW 9510 "no reset synchronizer output cell $::env(RESET_SYNCHRONIZER).u_bypass"
}
set net [[$bypass findITerm Y] getNet]
set x 0
set y 0
set loads 0
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] } {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
    incr loads
  }
}
set x [expr { $x / $loads }]
set y [expr { $y / $loads }]
foreach inst [$block getInsts] {
  if { [string match "$::env(RESET_SYNCHRONIZER).*" [$inst getName]] } {
    $inst setLocation $x $y
    puts [format "Reset synchronizer: %s to (%.1f, %.1f) um, the centre of %d loads" [$inst getName] \
      [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { $y / double([$block getDbUnitsPerMicron]) }] $loads]
  }
}
