# Placed-layout checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail { message } {
  upvar failures failures
  puts "FAIL: $message"
  incr failures
}

# Read the committed constraints and keep what laypnr says about them
puts "Check: constraints of $::env(SDC_FILE)"
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if { [regexp {\[WARNING STA-\d+\].*(not found|does nothing)} $line] } {
    fail "constraint matches nothing: $line"
  }
}

# Time the placed design and list the unconstrained endpoints
puts "Check: unconstrained endpoints"
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
puts -nonewline $messages
if { [regexp {There (is|are) (\d+) unconstrained endpoint} $messages -> verb count] } {
  fail "$count unconstrained endpoints"
}

# Hold every macro to a legal place: fixed, inside the core, on the grid, clear of the others
puts "Check: macros"
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
         && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      fail "$name overlaps [$other getName]"
    }
  }
}
puts "Check: [llength $macros] macros"

# Connect every supply pin to its net, and check each grid as a whole
# The cells are not yet on their rows, so the grid is checked as at the floorplan.
puts "Check: supplies"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "$net grid: $message"
  }
}

if { $failures > 0 } {
  puts "Layout checks: $failures failures"
  exit 1
}
puts "Layout checks: passed"
