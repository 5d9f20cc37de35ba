# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_port clk
set library_suffix _ASAP7_75t_L

# Check that the spares are new and the registers and macros have their places
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 9201 "Spares: [$inst getName] already exists"
  }
}
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    if { ![$inst isPlaced] } {
      utl::error FLW 9202 "Spares: macro [$inst getName] has no place"
    }
    lappend macros $inst
  } elseif { [regexp {^(SDF|DFF)} [$master getName]] && ![$inst isPlaced] } {
    incr unplaced
  }
}
if { [llength $macros] == 0 } {
  utl::error FLW 9203 "Spares: no macro row to bound the logic band"
}
if { $unplaced > 0 } {
  utl::error FLW 9204 "Spares: $unplaced registers have no place; the spares need a global placement first"
}

# Find the logic band: the core below the macro row and its halo
set halo_y [expr { [info exists ::env(MACRO_ROWS_HALO_Y)] ? round($::env(MACRO_ROWS_HALO_Y) * $dbu) : 0 }]
set band_top [$core yMax]
foreach inst $macros {
  set band_top [expr { min($band_top, [[$inst getBBox] yMin] - $halo_y) }]
}
set band_left [$core xMin]
set band_right [$core xMax]
set band_bottom [$core yMin]

# Take the rows that lie wholly in the band
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $band_top && [$box yMin] >= $band_bottom } {
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
  }
}
if { [llength $rows] == 0 } {
  utl::error FLW 9205 "Spares: no rows below the macro row"
}
set row_height [expr { [lindex $rows 0 4] - [lindex $rows 0 2] }]

# Mark what a spare must keep clear of in each row: taps and other fixed cells, macros with their
# halos, and placement blockages
set blocked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    continue
  }
  set box [$inst getBBox]
  set xl [$box xMin]
  set yl [$box yMin]
  set xh [$box xMax]
  set yh [$box yMax]
  set halo [$inst getHalo]
  if { $halo ne "NULL" } {
    set xl [expr { $xl - [$halo xMin] }]
    set yl [expr { $yl - [$halo yMin] }]
    set xh [expr { $xh + [$halo xMax] }]
    set yh [expr { $yh + [$halo yMax] }]
  }
  lappend blocked [list $xl $yl $xh $yh]
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set taken {}
for { set r 0 } { $r < [llength $rows] } { incr r } {
  dict set taken $r {}
}
foreach box $blocked {
  lassign $box xl yl xh yh
  for { set r 0 } { $r < [llength $rows] } { incr r } {
    lassign [lindex $rows $r] row rx0 ry0 rx1 ry1
    if { $yl < $ry1 && $yh > $ry0 && $xl < $rx1 && $xh > $rx0 } {
      dict lappend taken $r [list $xl $xh]
    }
  }
}

# Find the legal place nearest a point for a cell of the given width, one free site either side
proc nearest_place { rows taken x y width } {
  set best {}
  set best_cost 0
  for { set r 0 } { $r < [llength $rows] } { incr r } {
    lassign [lindex $rows $r] row rx0 ry0 rx1 ry1 site
    set dy [expr { abs(($ry0 + $ry1) / 2 - $y) }]
    if { $best ne "" && $dy >= $best_cost } {
      continue
    }
    set edges [lsort -integer -index 0 [dict get $taken $r]]
    set start $rx0
    foreach gap [concat $edges [list [list $rx1 $rx1]]] {
      lassign $gap end next
      set low [expr { int(ceil(double($start + $site - $rx0) / $site)) }]
      set high [expr { int(floor(double($end - $site - $width - $rx0) / $site)) }]
      if { $low <= $high } {
        set want [expr { int(round(double($x - $width / 2 - $rx0) / $site)) }]
        set index [expr { min($high, max($low, $want)) }]
        set place [expr { $rx0 + $index * $site }]
        set cost [expr { abs($place + $width / 2 - $x) + $dy }]
        if { $best eq "" || $cost < $best_cost } {
          set best [list $r $place]
          set best_cost $cost
        }
      }
      set start [expr { max($start, $next) }]
    }
  }
  return $best
}

# Follow a clock pin back through buffers, inverters and clock gates to the port that drives it
proc clock_port_of { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# List the register gates of the clock: gates whose output reaches registers alone
# The root gate and the units' phase gates drive other gates, and the pclk gates another port.
set gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" || [clock_port_of [$inst findITerm CLK]] ne $clock_port } {
    continue
  }
  set registers {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set load [$iterm getInst]
    if { [regexp {^(SDF|DFF)} [[$load getMaster] getName]] } {
      set box [$load getBBox]
      lappend registers [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    } else {
      set leaf 0
    }
  }
  if { $leaf && [llength $registers] > 0 } {
    dict set gates [$inst getName] [list $net $registers]
  }
}
if { [dict size $gates] == 0 } {
  utl::error FLW 9206 "Spares: no register gate on $clock_port"
}
puts "Spares: [dict size $gates] register gates on $clock_port to clock the spare flops"

# Choose the gate with the most registers within a radius of a point, the nearest on a tie
# The radius doubles up to four times where no register of a gate lies within it.
proc nearest_gate { gates x y radius } {
  for { set tries 0 } { $tries < 5 } { incr tries } {
    set best ""
    set best_count 0
    set best_distance 0
    dict for {name record} $gates {
      set count 0
      set distance 1e12
      foreach point [lindex $record 1] {
        lassign $point px py
        set d [expr { hypot($px - $x, $py - $y) }]
        set distance [expr { min($distance, $d) }]
        if { $d <= $radius } {
          incr count
        }
      }
      if { $count > $best_count || ($count == $best_count && $count > 0 && $distance < $best_distance) } {
        set best $name
        set best_count $count
        set best_distance $distance
      }
    }
    if { $best ne "" } {
      return [list $best $best_count $radius]
    }
    set radius [expr { $radius * 2 }]
  }
  return {}
}

# Group contents: kind, master and count
# The kit has no 2-input mux, so AO22 with the group's inverter on the select stands in.
set kinds {
  flop SDFHx1 2
  inv INVx2 2
  buf BUFx4 2
  nand NAND2x1 1
  nor NOR2x1 1
  aoi AOI22x1 1
  oai OAI22x1 1
  mux AO22x1 1
  xor XOR2x1 1
}
set tie_master [$db findMaster TIELOx1$library_suffix]
foreach {kind name count} $kinds {
  if { [$db findMaster $name$library_suffix] eq "NULL" } {
    utl::error FLW 9207 "Spares: no master $name$library_suffix"
  }
}

# Lay the groups on a grid of 11 by 4 over the band, about 19.5 by 21.3 um apart
# At 14 cells a group this gives 616 spares, 1% of the 61,600 cells of release 1.1's routed
# layout, and no place in the band lies more than 15 um from a group.
set columns 11
set grid_rows 4
set pitch_x [expr { double($band_right - $band_left) / $columns }]
set pitch_y [expr { double($band_top - $band_bottom) / $grid_rows }]
puts [format "Spares: %d groups, %d by %d, %.2f by %.2f um apart, in the band up to y = %.2f um" \
  [expr { $columns * $grid_rows }] $columns $grid_rows [expr { $pitch_x / $dbu }] [expr { $pitch_y / $dbu }] \
  [expr { double($band_top) / $dbu }]]

set scan_enable [[$block findBTerm scan_en] getNet]
set radius [expr { 15 * $dbu }]
set created {}
set by_kind {}
set group 0
for { set gy 0 } { $gy < $grid_rows } { incr gy } {
  for { set gx 0 } { $gx < $columns } { incr gx } {
    set x [expr { int($band_left + ($gx + 0.5) * $pitch_x) }]
    set y [expr { int($band_bottom + ($gy + 0.5) * $pitch_y) }]

    # Make the group's cells and two tie cells: one for the gates, one for the flops' D
    set cells {}
    set gates_low [odb::dbNet_create $block spare_${group}_low0]
    set flops_low [odb::dbNet_create $block spare_${group}_low1]
    foreach {index net} [list 0 $gates_low 1 $flops_low] {
      set tie [odb::dbInst_create $block $tie_master spare_${group}_tie$index]
      [$tie findITerm L] connect $net
      lappend cells $tie tie
    }
    foreach {kind name count} $kinds {
      for { set n 0 } { $n < $count } { incr n } {
        set inst [odb::dbInst_create $block [$db findMaster $name$library_suffix] spare_${group}_$kind$n]
        lappend cells $inst $kind
      }
    }

    # Place each cell at the free site nearest the group's centre, widest first
    foreach {inst kind} [lsort -stride 2 -integer -decreasing -command {apply {{a b} {
        expr { [[$a getMaster] getWidth] - [[$b getMaster] getWidth] }}}} $cells] {
      set width [[$inst getMaster] getWidth]
      set place [nearest_place $rows $taken $x $y $width]
      if { $place eq "" } {
        utl::error FLW 9208 "Spares: no free site for [$inst getName]"
      }
      lassign $place r px
      lassign [lindex $rows $r] row rx0 ry0 rx1 ry1 site orient
      $inst setOrient $orient
      $inst setLocation $px $ry0
      $inst setPlacementStatus FIRM
      dict lappend taken $r [list $px [expr { $px + $width }]]
    }

    # Tie every input of the gates low and leave their outputs open
    # A flop takes D from its own tie, SE from scan_en and its clock from the register gate with the
    # most registers nearby. SI and QN stay open for the scan chains. The flops are not dont_touch,
    # since a dont_touch register stops the clock tree builder.
    lassign [nearest_gate $gates $x $y $radius] gate count reach
    if { $gate eq "" } {
      utl::error FLW 9209 "Spares: no register gate near group $group"
    }
    set clock_net [lindex [dict get $gates $gate] 0]
    foreach {inst kind} $cells {
      dict incr by_kind $kind
      lappend created $inst
      if { $kind eq "tie" } {
        $inst setDoNotTouch 1
        continue
      }
      if { $kind eq "flop" } {
        [$inst findITerm D] connect $flops_low
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $gates_low
        }
      }
      $inst setDoNotTouch 1
    }
    $gates_low setDoNotTouch 1
    $flops_low setDoNotTouch 1
    puts [format "Spares: group %2d at (%7.2f, %6.2f) clocked by %s from %s, %d registers within %.0f um" \
      $group [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [$clock_net getName] $gate $count \
      [expr { double($reach) / $dbu }]]
    incr group
  }
}

# Connect the supplies of the new cells
global_connect

# Summarize
set cells 0
foreach inst [$block getInsts] {
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] } {
    incr cells
  }
}
foreach {kind name count} [concat {tie TIELOx1 2} $kinds] {
  puts [format "Spares: %-5s %4d x %s" $kind [dict get $by_kind $kind] $name$library_suffix]
}
puts "Spares: mux is AO22x1$library_suffix, since the kit has no 2-input mux"
puts [format "Spares: %d cells in %d groups, %.2f%% of the %d cells placed now (taps apart)" \
  [llength $created] $group [expr { 100.0 * [llength $created] / $cells }] $cells]
