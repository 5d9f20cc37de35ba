# Timing repair behind the tree of release 1.5

# Free the kit's delay cells for hold repair
# The platform bars every *xp* cell, the delay buffers HB1xp67 to HB4xp67 among them, so hold repair
# strung RVT BUFx2 buffers, 3,480 of them in the first layouts of release 1.5.
unset_dont_use [get_lib_cells */HB*xp67*]

# The rest follows release 1.2's script (flow/r12/cts_repair.tcl) but for the choice of each SRAM's
# clock tap

# Read the constraints again, so that the port delays count from the tree's mean clock arrival
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# Tell whether every load below a clock net is an SRAM clock pin
proc sram_only { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { ![regexp {^BUF} [[$inst getMaster] getName]] || ![sram_only [[$inst findITerm Y] getNet]] } {
      return 0
    }
  }
  return 1
}

# Collect the buffered nets below one clock net, each with its driver's early arrival and place
# Nets behind a clock gate are left out, since they carry another enable, and so are branches
# that reach only SRAMs, which are taken apart below.
proc tree_nets { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [sram_only $net] } {
      continue
    }
    set driver [$net getFirstOutput]
    set arrival [get_property [get_pins [$driver getName]] arrival_min_rise]
    lassign [$driver getAvgXY] found_xy x y
    lappend found [list $net $arrival $x $y]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^BUF} $master] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Find each SRAM clock pin's gated net above the tree's buffers
# The SRAMs stay on the tree while it is built: taken off, they left the tree builder putting a
# buffer under every register gate (1,769 buffers against about 400).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  while { [regexp {^BUF} [[[[$net getFirstOutput] getInst] getMaster] getName]] } {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  lappend ::sram_clock_pins [list $iterm [$net getName]]
}

# Remove tree buffers left without loads, up to the gated net
proc remove_unloaded { net } {
  while { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[$net getFirstOutput] getInst]
    if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# Lay a chain of repeaters from a tree net's driver to a pin, one for each step of the way
# A style names the first repeater, the one for the rest and the step in um. The first stays small
# in every style, so that the tap's own load does not change.
proc chain_to { tap iterm name style } {
  set block [ord::get_db_block]
  lassign $style first_cell rest_cell step
  lassign [[$tap getFirstOutput] getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set count [expr { max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($step * 1000.0)))) }]
  set net $tap
  set cells {}
  for { set i 1 } { $i <= $count } { incr i } {
    set master [[ord::get_db] findMaster [expr { $i == 1 ? $first_cell : $rest_cell }]]
    set cell [odb::dbInst_create $block $master "${name}_$i"]
    set out [odb::dbNet_create $block "${name}_net_$i"]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    set share [expr { $i / double($count + 1) }]
    $cell setLocation [expr { round($x0 + $share * ($x1 - $x0)) }] [expr { round($y0 + $share * ($y1 - $y0)) }]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set net $out
  }
  $iterm connect $net
  return $cells
}

# Take a chain apart again
proc unchain { cells iterm } {
  $iterm disconnect
  foreach cell $cells {
    set out [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
  }
}

# Hang each SRAM clock pin on a tree point, through repeaters, with its lead at FF
# The lead is taken over the registers that drive the SRAM's inputs, so that their hold is met
# with few buffers.
set lead $::env(SRAM_CLOCK_LEAD_PS)
set taps {}
foreach record $::sram_clock_pins {
  lassign $record iterm net_name
  set sram [$iterm getInst]
  set arrivals {}
  foreach start [get_fanin -to [get_pins -of_objects [get_cells [$sram getName]] -filter "direction==input"] \
      -startpoints_only -only_cells -flat] {
    foreach clock_pin [get_pins -quiet -of_objects $start -filter "lib_pin_name==CLK"] {
      set arrival [get_property $clock_pin arrival_min_rise]
      if { $arrival < 1e6 } {
        lappend arrivals $arrival
      }
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 9030 "[$sram getName]: no register drives its inputs"
  }
  set target [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead }]
  set earliest [lindex [lsort -real $arrivals] 0]
  if { ![dict exists $taps $net_name] } {
    dict set taps $net_name [tree_nets [$block findNet $net_name]]
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  remove_unloaded $old_net
  set name "sram_clock_[regsub -all {[.\[\]]} [$sram getName] _]"
  lassign [$iterm getAvgXY] found pin_x pin_y
  # Try the taps that the distance guesses earliest, measure each, and keep the earliest
  # Release 1.2's single guess took the gate's own output for some wrappers, whose chain of
  # repeaters from the cluster came later than a tap at the trunk's end.
  set guesses {}
  foreach candidate [dict get $taps $net_name] {
    lassign $candidate net arrival x y
    set way [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0 }]
    lappend guesses [list $net [expr { $arrival + 15 + 0.3 * $way }]]
  }
  # Try each chain style on each tap as well
  # With release 1.2's chain alone, the far macros clocked up to 1.2 ps after the earliest
  # register that drives them in the routed layout at FF.
  set best_tap ""
  set best_style ""
  set best_arrival 1e9
  foreach guess [lrange [lsort -real -index 1 $guesses] 0 [expr { $::env(SRAM_TAP_TRIES) - 1 }]] {
    set tap [lindex $guess 0]
    foreach style $::env(SRAM_CHAIN_STYLES) {
      set cells [chain_to $tap $iterm $name $style]
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$sram getName]/clk] arrival_min_rise]
      puts [format "SRAM clock: %s tried on %s through %d repeaters (%s), %.1f ps against a target of %.1f ps (registers %.1f ps, earliest %.1f ps)" \
        [$sram getName] [$tap getName] [llength $cells] $style $arrival $target [expr { $target + $lead }] $earliest]
      unchain $cells $iterm
      if { $arrival < $best_arrival } {
        set best_tap $tap
        set best_style $style
        set best_arrival $arrival
      }
    }
  }
  set cells [chain_to $best_tap $iterm $name $best_style]
  estimate_parasitics -placement
  set arrival [get_property [get_pins [$sram getName]/clk] arrival_min_rise]
  puts [format "SRAM clock: %s on %s through %d repeaters (%s), %.1f ps against a target of %.1f ps (registers %.1f ps, earliest %.1f ps)" \
    [$sram getName] [$best_tap getName] [llength $cells] $best_style $arrival $target [expr { $target + $lead }] $earliest]
  if { $arrival > $target + 5 } {
    utl::warn FLW 9031 [format "%s: its lead is %.1f ps, short of %d ps; the earliest tree point allows no more" \
      [$sram getName] [expr { $target + $lead - $arrival }] $lead]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Free scan_en, so that repair sees the paths of both modes
# The gates on scan_en hold the scan outputs at 0 in functional mode, which leaves their paths untimed.
unset_case_analysis [get_ports scan_en]

# Repair setup at the slow corner and hold at the fast one, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
