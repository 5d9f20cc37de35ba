# Clock tree preparation

# Price clock wires as M5, where the tree's trunks are routed
set_wire_rc -clock -layer M5

# Let the tree builder size the clock gates
# The platform bars every ICG from optimization, which left each register gate at its smallest size
# and the tree builder putting a buffer behind nearly every one of them.
# CLOCK_GATE_BARRED names the sizes that stay barred.
set ::env(DONT_USE_CELLS) [concat [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*] $::env(CLOCK_GATE_BARRED)]
unset_dont_use [get_lib_cells */ICG*]

# Move each clock gate to the centre of the pins it clocks
# Register gates then drive their registers directly; the tree builder sizes them by load. The root
# and phase gates go to the centre of their loads, which shortens the trunks below them.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set x [expr { $x + $pin_x }]
      set y [expr { $y + $pin_y }]
      incr loads
    }
  }
  if { $loads == 0 } {
    continue
  }
  set box [$inst getBBox]
  $inst setLocation [expr { $x / $loads - ([$box xMax] - [$box xMin]) / 2 }] \
    [expr { $y / $loads - ([$box yMax] - [$box yMin]) / 2 }]
  incr moved
}
puts "Clock gates: $moved moved to the centre of their loads"

# Legalize the moved gates
detailed_placement
