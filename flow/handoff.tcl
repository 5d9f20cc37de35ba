# Hand-off views

# Read this corner's libraries alone
# A view written with several corners loaded takes the slow clock-to-output delays into the fast view.
set corner $::env(HANDOFF_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
set layout $::env(HANDOFF_LAYOUT)
read_db $layout/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed layout with its own parasitics, under the delivered functional constraints
# Those leave out the port drivers, which the model would count into every arc.
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
read_spef $layout/6_final.spef
read_sdc $handoff/wadmal_pse.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]

# Write the timing model of this corner
write_timing_model -library_name wadmal_pse_$corner $work/model_$corner.lib

# Measure the leakage of this corner
report_power -digits 4 > $work/power_$corner.txt
set leakage ""
set power [open $work/power_$corner.txt]
foreach line [split [read $power] "\n"] {
  if { [lindex $line 0] eq "Total" && [string is double -strict [lindex $line 3]] } {
    set leakage [lindex $line 3]
  }
}
close $power
if { $leakage eq "" } {
  error "Hand-off: no total leakage in $work/power_$corner.txt"
}

# Give the model the outline as its area, and the leakage in pW
# The model's own area is that of the cells and macros, which is not what the block takes at the top.
set model [open $work/model_$corner.lib]
set text [read $model]
close $model
set area_line {\n    area : [0-9.]+;\n}
if { ![regexp -indices $area_line $text found] } {
  error "Hand-off: no area in the model of $corner"
}
set cell_area [lindex [regexp -inline $area_line $text] 0]
set replacement [format "\n    area : %.3f;\n    cell_leakage_power : %.1f;\n" [expr { $width * $height }] [expr { $leakage * 1e12 }]]
set text [string replace $text [lindex $found 0] [lindex $found 1] $replacement]
set liberty [open $handoff/wadmal_pse_$corner.lib w]
puts -nonewline $liberty $text
close $liberty
puts [format "Hand-off: %s model, outline %.3f um2 in place of %s, leakage %.4g W" $corner [expr { $width * $height }] \
  [string trim [string map {"area :" "" ";" ""} $cell_area]] $leakage]

if { $corner ne "slow" } {
  puts "Hand-off: wrote the $corner views into $handoff"
  exit
}

# Write the netlist without the cells that have no signal pin (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 && ![$master isBlock] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/wadmal_pse.v
puts "Hand-off: netlist without [llength $physical] physical-only cell types"

# Write the abstract, then redo its obstructions by layer
# The writer blocks M8 and M9 over the whole die, although the grid takes only its straps there, and
# the notes leave the rest of those layers to the top.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set signal_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# Merge rectangles that share a span and touch, and drop those inside another
proc merge_rectangles { rectangles } {
  set changed 1
  while { $changed } {
    set changed 0
    set rectangles [lsort -unique $rectangles]
    set count [llength $rectangles]
    for { set i 0 } { $i < $count && !$changed } { incr i } {
      lassign [lindex $rectangles $i] ax0 ay0 ax1 ay1
      for { set j 0 } { $j < $count && !$changed } { incr j } {
        if { $i == $j } continue
        lassign [lindex $rectangles $j] bx0 by0 bx1 by1
        set merged {}
        if { $bx0 >= $ax0 && $by0 >= $ay0 && $bx1 <= $ax1 && $by1 <= $ay1 } {
          set merged [list $ax0 $ay0 $ax1 $ay1]
        } elseif { $ay0 == $by0 && $ay1 == $by1 && $bx0 <= $ax1 && $ax0 <= $bx1 } {
          set merged [list [expr { min($ax0, $bx0) }] $ay0 [expr { max($ax1, $bx1) }] $ay1]
        } elseif { $ax0 == $bx0 && $ax1 == $bx1 && $by0 <= $ay1 && $ay0 <= $by1 } {
          set merged [list $ax0 [expr { min($ay0, $by0) }] $ax1 [expr { max($ay1, $by1) }]]
        }
        if { $merged ne "" } {
          set rectangles [lreplace $rectangles [expr { max($i, $j) }] [expr { max($i, $j) }]]
          set rectangles [lreplace $rectangles [expr { min($i, $j) }] [expr { min($i, $j) }] $merged]
          set changed 1
        }
      }
    }
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]]
}

# Collect the supply shapes above the signal layers, straps and via pads alike
set grid {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set boxes [expr { [$shape isVia] ? [$shape getViaBoxes] : [list $shape] }]
      foreach box $boxes {
        set layer [$box getTechLayer]
        if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $signal_top } continue
        dict lappend grid [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Block the signal layers over the whole outline, and the grid layers only under their shapes
# Layers that are no routing layers (implants) stay as the writer gave them.
set abstract [open $work/abstract.lef]
set text [read $abstract]
close $abstract
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\nEND wadmal_pse" $text]
if { $start < 0 || $end < $start } {
  error "Hand-off: no obstruction section in the abstract"
}
set kept {}
set current ""
foreach line [split [string range $text [expr { $start + 7 }] $end] "\n"] {
  if { [regexp {^\s*LAYER (\S+) ;} $line -> current] } continue
  if { $current eq "" || [string trim $line] eq "" } continue
  set layer [$tech findLayer $current]
  if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
    dict lappend kept $current $line
  }
}
set obstructions "\n  OBS\n"
dict for {name lines} $kept {
  append obstructions "    LAYER $name ;\n[join $lines \n]\n"
}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } continue
  set name [$layer getName]
  if { [$layer getRoutingLevel] <= $signal_top } {
    append obstructions [format "    LAYER %s ;\n     RECT  0 0 %.3f %.3f ;\n" $name $width $height]
  } elseif { [dict exists $grid $name] } {
    set rectangles [merge_rectangles [dict get $grid $name]]
    append obstructions "    LAYER $name ;\n"
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
    }
    puts "Hand-off: $name blocked under [llength $rectangles] grid shapes"
  }
}
set lef [open $handoff/wadmal_pse.lef w]
puts -nonewline $lef "[string range $text 0 [expr { $start - 1 }]]${obstructions}[string range $text [expr { $end + 1 }] end]"
close $lef
puts "Hand-off: wrote the $corner views into $handoff"
