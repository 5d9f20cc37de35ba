# HOLD control: wire the spare cells

read_db $::env(ECO_IN)
source $::env(ECO_EDITS)
set block [ord::get_db_block]

# Find a cell or net by the name that the netlist gives it
proc find_object { kind name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if { $object ne "NULL" } {
      return $object
    }
  }
  error "edit.tcl: no [string tolower $kind] $name in the start layout"
}

# Make the patch's nets
foreach name $eco_new_nets {
  if { [$block findNet $name] ne "NULL" } {
    error "edit.tcl: net $name already exists"
  }
  odb::dbNet_create $block $name
}

# Move each pin to its new net; no cell is added, removed, moved or resized. The spares and
# their tie nets keep their dont_touch, which is lifted only while a pin moves.
set count 0
foreach edit $eco_edits {
  lassign $edit inst_name pin net_name
  set inst [find_object Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "edit.tcl: $inst_name has no pin $pin"
  }
  set net [find_object Net $net_name]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old] {
    if { $object ne "NULL" } {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach { object flag } $held {
    $object setDoNotTouch $flag
  }
  incr count
}
puts "ECO: $count pins moved, [llength $eco_new_nets] nets made"

# Check that every new net has one driver and a load
foreach name $eco_new_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers != 1 || $loads == 0 } {
    error "edit.tcl: net $name has $drivers drivers and $loads loads"
  }
}

write_db $::env(ECO_OUT)
if { [info exists ::env(ECO_VERILOG)] } {
  write_verilog $::env(ECO_VERILOG)
}
