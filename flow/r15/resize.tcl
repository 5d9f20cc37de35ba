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
# Find the registers and logic below the reset's buffers and inverters
# The timing-driven placement has already buffered the net, around its loads; the synchronizer
# then joins the tree's first stage.
set queue [list [[$bypass findITerm Y] getNet]]
set x 0
set y 0
set loads 0
set buffers 0
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      lappend queue [[$inst findITerm Y] getNet]
      incr buffers
      continue
    }
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
    incr loads
  }
}
set x [expr { $x / $loads }]
set y [expr { $y / $loads }]

# Move the synchronizer's two flops and its output cell there
set cells [list $bypass]
set prefix [string map {. \\.} $::env(RESET_SYNCHRONIZER)]
set pattern "^${prefix}\\.(stage|released)\\\$\[A-Za-z0-9_\]*_\$"
foreach inst [$block getInsts] {
  if { [regexp $pattern [$inst getName]] } {
    lappend cells $inst
  }
}
if { [llength $cells] != 3 } {
  utl::error FLW 9511 "found [llength $cells] cells of $::env(RESET_SYNCHRONIZER), not its two flops and output cell"
}
foreach inst $cells {
  $inst setLocation $x $y
  puts [format "Reset synchronizer: %s to (%.1f, %.1f) um, the centre of %d loads below %d buffers" \
    [$inst getName] [expr { $x / double([$block getDbUnitsPerMicron]) }] \
    [expr { $y / double([$block getDbUnitsPerMicron]) }] $loads $buffers]
}

