# Clock tree preparation of release 1.5

# Price clock wires as M5, where the tree's trunks are routed
set_wire_rc -clock -layer M5

# Let the tree builder size the clock gates
set ::env(DONT_USE_CELLS) [concat [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*] $::env(CLOCK_GATE_BARRED)]
unset_dont_use [get_lib_cells */ICG*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the centre of the pins that one clock net drives
proc load_centre { net } {
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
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
  if { $loads == 0 } {
    return {}
  }
  return [list [expr { $x / $loads }] [expr { $y / $loads }] $loads]
}

proc place_centred { inst x y } {
  set box [$inst getBBox]
  $inst setLocation [expr { round($x - ([$box xMax] - [$box xMin]) / 2) }] \
    [expr { round($y - ([$box yMax] - [$box yMin]) / 2) }]
}

# Read the open share of each gate at the root from the workload's table
# Each line holds a gate instance and the share of cycles in which its enable is high. A gate that
# the table lacks counts as open in every cycle.
set shares {}
if { [info exists ::env(CLOCK_GATE_SHARES)] && $::env(CLOCK_GATE_SHARES) ne "" } {
  set table [open $::env(CLOCK_GATE_SHARES)]
  while { [gets $table line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+([0-9.eE+-]+)\s*$} $line -> name share] } {
      utl::error FLW 9501 "unparsed line in $::env(CLOCK_GATE_SHARES): $line"
    }
    dict set shares $name $share
  }
  close $table
}

# Find the root gate and the gates that its clock output drives
set root [$block findInst $::env(CLOCK_ROOT_GATE)]
if { $root == "NULL" } {
  utl::error FLW 9502 "no root gate $::env(CLOCK_ROOT_GATE)"
}
set root_net [[$root findITerm GCLK] getNet]
set cluster {}
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    utl::error FLW 9503 "[$inst getName]/[[$iterm getMTerm] getName] hangs on the root gate's output without a gate"
  }
  lappend cluster $inst
}
puts "Clock cluster: [llength $cluster] gates below [$root getName]"

# Choose the cluster's place: the weighted median of the trunks' ends
# Each trunk's power follows its length times its gate's open share, and the wire from the clock
# port runs in every cycle. The sum of these over Manhattan lengths is least at the median of the
# ends in x and in y, each end weighted by its share.
set ends {}
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set port_box [$clock_port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
lappend ends [list $port_x $port_y 1.0 $::env(CLOCK_PORT)]
foreach gate $cluster {
  set centre [load_centre [[$gate findITerm GCLK] getNet]]
  if { $centre == {} } {
    continue
  }
  lassign $centre x y loads
  set share 1.0
  if { [dict exists $shares [$gate getName]] } {
    set share [dict get $shares [$gate getName]]
  } else {
    utl::warn FLW 9504 "[$gate getName]: no open share in the table, counted as 1"
  }
  lappend ends [list $x $y $share [$gate getName]]
  puts [format "Clock cluster: %-40s open %.3f, %4d loads about (%.1f, %.1f)" [$gate getName] $share $loads \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

proc weighted_median { ends index } {
  set total 0.0
  foreach end $ends {
    set total [expr { $total + [lindex $end 2] }]
  }
  set sum 0.0
  foreach end [lsort -real -index $index $ends] {
    set sum [expr { $sum + [lindex $end 2] }]
    if { $sum >= $total / 2 } {
      return [lindex $end $index]
    }
  }
}

set cluster_x [weighted_median $ends 0]
set cluster_y [weighted_median $ends 1]
if { [info exists ::env(CLOCK_CLUSTER_XY)] && $::env(CLOCK_CLUSTER_XY) ne "" } {
  lassign $::env(CLOCK_CLUSTER_XY) x y
  set cluster_x [expr { round($x * $dbu) }]
  set cluster_y [expr { round($y * $dbu) }]
  puts "Clock cluster: place given by CLOCK_CLUSTER_XY"
}
set weighted 0.0
foreach end $ends {
  lassign $end x y share
  set weighted [expr { $weighted + $share * (abs($x - $cluster_x) + abs($y - $cluster_y)) / double($dbu) }]
}
puts [format "Clock cluster: at (%.1f, %.1f) um, activity-weighted trunk length %.0f um" \
  [expr { $cluster_x / double($dbu) }] [expr { $cluster_y / double($dbu) }] $weighted]

# Move the root gate and its next level to the cluster
place_centred $root $cluster_x $cluster_y
foreach gate $cluster {
  place_centred $gate $cluster_x $cluster_y
}

# Move every other clock gate to the centre of the pins it clocks
# Register gates then drive their registers directly, and the tree builder sizes them by load.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || $inst == $root || [lsearch -exact $cluster $inst] >= 0 } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set centre [load_centre $net]
  if { $centre == {} } {
    continue
  }
  place_centred $inst [lindex $centre 0] [lindex $centre 1]
  incr moved
}
puts "Clock gates: $moved moved to the centre of their loads"

# Legalize the moved gates
detailed_placement

# Size the cluster's gates and hold them in place
# The tree builder otherwise moves every gate to the centre of its loads, which takes the trunks
# below the root gate back out of the cluster, and it sizes no gate that it may not move. The root
# gate drives the cluster, and each gate of the cluster the first buffer of its trunk.
set db [ord::get_db]
$root swapMaster [$db findMaster $::env(CLOCK_ROOT_GATE_CELL)]
foreach gate $cluster {
  $gate swapMaster [$db findMaster $::env(CLOCK_CLUSTER_GATE_CELL)]
}
detailed_placement
$root setPlacementStatus FIRM
foreach gate $cluster {
  $gate setPlacementStatus FIRM
}
puts "Clock cluster: [expr { [llength $cluster] + 1 }] gates held in place"
