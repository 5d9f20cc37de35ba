# Order ECO: insert the patch

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_DATA)
set block [ord::get_db_block]
set db [ord::get_db]

# Find a cell or net by the name that the netlist gives it
proc find_object { kind name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if { $object ne "NULL" } {
      return $object
    }
  }
  return NULL
}

proc find_or_make_net { name } {
  set net [find_object Net $name]
  if { $net eq "NULL" } {
    if { ![string match eco_order_* $name] } {
      error "insert.tcl: no net $name in the start layout"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Count what the start holds
set start_cells [llength [$block getInsts]]
puts "ECO: start with $start_cells cells"

# Make the new cells and connect them
set new_cells {}
set touched {}
foreach entry $eco_instances {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "insert.tcl: no master $master_name"
  }
  if { [find_object Inst $name] ne "NULL" } {
    error "insert.tcl: $name is already in the layout"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "insert.tcl: $master_name has no pin $pin"
    }
    set net [find_or_make_net $net_name]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}
puts "ECO: inserted [llength $new_cells] cells"

# Move the loads of each spliced net to its patched copy
foreach entry $eco_splices {
  lassign $entry from to loads
  set from_net [find_object Net $from]
  set to_net [find_object Net $to]
  if { $from_net eq "NULL" || $to_net eq "NULL" } {
    error "insert.tcl: splice $from -> $to names a missing net"
  }
  foreach {inst_name pin} $loads {
    set inst [find_object Inst $inst_name]
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] ne $from_net } {
      error "insert.tcl: $inst_name/$pin is not on $from"
    }
    $iterm disconnect
    $iterm connect $to_net
  }
  dict set touched [$from_net getName] 1
  puts "ECO: moved [expr { [llength $loads] / 2 }] loads of $from to $to"
}

# Stitch each new flop into its chain ahead of the given flop
foreach entry $eco_stitches {
  lassign $entry flop_name before_name
  set flop [find_object Inst $flop_name]
  set before [find_object Inst $before_name]
  set before_si [$before findITerm SI]
  set chain_net [$before_si getNet]
  [$flop findITerm SI] connect $chain_net
  $before_si disconnect
  $before_si connect [[$flop findITerm QN] getNet]
  dict set touched [$chain_net getName] 1
  puts "ECO: stitched $flop_name ahead of $before_name"
}

# Give the new cells their supplies
global_connect

# Start each new cell where its connections lie, those with placed neighbours first
set placed {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_cells
while { [llength $waiting] > 0 } {
  set still {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour ne $inst && [dict exists $placed [$neighbour getName]] } {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if { $count == 0 } {
      lappend still $inst
      continue
    }
    $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if { [llength $still] == [llength $waiting] } {
    error "insert.tcl: [llength $still] new cells have no placed neighbour"
  }
  set waiting $still
}

# Legalize the new cells alone: every start cell is locked while the placer runs
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far each new cell went from its start
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO: %-50s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Keep the nets whose pins changed for the router
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched [$net getName] 1
    }
  }
}
set file [open $::env(ECO_OUT_NETS) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "ECO: [dict size $touched] nets to route again, [llength [$block getInsts]] cells"
write_db $::env(ECO_OUT)
