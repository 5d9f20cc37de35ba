# Hand-off abstract and models in an empty top

set handoff $::env(HANDOFF_DIR)
set out $::env(HANDOFF_CHECK_DIR)
set failures 0
set checks 0

proc check { condition message } {
  global failures checks
  incr checks
  if { ![uplevel 1 [list expr $condition]] } {
    incr failures
    puts "FAIL: $message"
  }
}

# Read the kit, the abstract and both models
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $handoff/wadmal_pse.lef
set corners $::env(HANDOFF_CORNERS)
set first [lindex $corners 0]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $handoff/wadmal_pse_$corner.lib
}
read_verilog $out/handoff_top.v
link_design handoff_top

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster wadmal_pse]
check { $master ne "NULL" && [$master isBlock] } "the abstract holds no block wadmal_pse"

# Compare the outline with the frozen one
lassign $::env(FROZEN_DIE) frozen_width frozen_height
set width [$master getWidth]
set height [$master getHeight]
puts [format "Abstract: outline %.3f x %.3f um, frozen %.3f x %.3f um" \
  [expr { $width / double($dbu) }] [expr { $height / double($dbu) }] $frozen_width $frozen_height]
check { $width == round($frozen_width * $dbu) && $height == round($frozen_height * $dbu) } "outline differs from the frozen one"

# Edge of every signal pin, as the specification gives it
set sides {
  west {s_axis_* apb_* clk pclk rst_n presetn}
  east {m_axis_*}
  south {scan_en scan_in* scan_out* test_mode}
}
proc expected_side { name } {
  global sides
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $side
      }
    }
  }
  return none
}

# Check each pin's edge, and that it lies on one layer of the edge's direction
set counts {}
set pin_report [open $out/pins.tsv w]
puts $pin_report "pin\tuse\tlayer\tside\tx0\ty0\tx1\ty1"
set supply_layer M9
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  set layers {}
  set touched {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if { $layer ni $layers } {
        lappend layers $layer
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if { $x0 == 0 } { lappend touched west }
      if { $x1 == $width } { lappend touched east }
      if { $y0 == 0 } { lappend touched south }
      if { $y1 == $height } { lappend touched north }
      puts $pin_report [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $use $layer [join [lsort -unique $touched] ,] \
        [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
    }
  }
  if { $use in {POWER GROUND} } {
    check { $layers eq $supply_layer } "supply pin $name on $layers, not on $supply_layer"
    dict incr counts "$use on [join $layers ,]"
    continue
  }
  set side [expected_side $name]
  set touched [lsort -unique $touched]
  check { $side ne "none" } "pin $name belongs to no interface of the specification"
  check { $touched eq $side } "pin $name touches [expr { $touched eq {} ? {no edge} : $touched }], expected $side"
  check { [llength $layers] == 1 } "pin $name lies on [llength $layers] layers"
  set direction [[$tech findLayer [lindex $layers 0]] getDirection]
  set wanted [expr { $side in {west east} ? "HORIZONTAL" : "VERTICAL" }]
  check { $direction eq $wanted } "pin $name on [lindex $layers 0] ($direction) at the $side edge"
  dict incr counts "$side on [join $layers ,]"
}
close $pin_report
dict for {group count} $counts {
  puts "Abstract: $count pins $group"
}
check { [dict exists $counts "POWER on $supply_layer"] && [dict exists $counts "GROUND on $supply_layer"] } \
  "no power or no ground pin on $supply_layer"

# Check the obstructions: signal layers over the whole outline, grid layers only in part
set signal_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { [$layer getType] ne "ROUTING" } continue
  set name [$layer getName]
  dict lappend blocked $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } continue
  set name [$layer getName]
  set boxes [expr { [dict exists $blocked $name] ? [dict get $blocked $name] : {} }]
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr { $area + double($x1 - $x0) * ($y1 - $y0) }]
  }
  set share [expr { 100.0 * $area / (double($width) * $height) }]
  puts [format "Abstract: %s blocked by %d shapes, %.1f%% of the outline" $name [llength $boxes] $share]
  if { [$layer getRoutingLevel] <= $signal_top } {
    check { [list 0 0 $width $height] in $boxes } "$name is not blocked over the whole outline"
  } elseif { [$layer getRoutingLevel] == $signal_top + 1 || $name eq $supply_layer } {
    check { [llength $boxes] > 0 && $share < 100.0 } "$name is blocked [format %.1f $share]%, expected only under the grid"
  }
}

# Place the block in a top with room around it
set margin [expr { 20 * $dbu }]
set sites {}
foreach lib [$db getLibs] {
  lappend sites {*}[$lib getSites]
}
set site [lindex $sites 0]
initialize_floorplan -die_area [list 0 0 [expr { ($width + 2 * $margin) / double($dbu) }] \
  [expr { ($height + 2 * $margin) / double($dbu) }]] -core_area [list 1 1 [expr { ($width + 2 * $margin) / double($dbu) - 1 }] \
  [expr { ($height + 2 * $margin) / double($dbu) - 1 }]] -site [$site getName]
set instance [$block findInst u_block]
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM
set placed [$instance getBBox]
puts [format "Top: u_block placed at %.3f %.3f to %.3f %.3f um" [expr { [$placed xMin] / double($dbu) }] \
  [expr { [$placed yMin] / double($dbu) }] [expr { [$placed xMax] / double($dbu) }] [expr { [$placed yMax] / double($dbu) }]]
check { [$placed xMax] - [$placed xMin] == $width && [$placed yMax] - [$placed yMin] == $height } "the placed block is not the outline's size"
set unconnected 0
foreach iterm [$instance getITerms] {
  if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" } {
    incr unconnected
  }
}
check { $unconnected == 0 } "$unconnected signal pins of u_block have no net in the top"

# Compare the models' ports with the abstract's signal pins
set lef_pins {}
set directions {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    lappend lef_pins [$mterm getName]
    dict set directions [$mterm getName] [$mterm getIoType]
  }
}
set lef_pins [lsort $lef_pins]

# Ports without arcs in the functional mode, with the reason
# scan_en and test_mode are held at 0 by case analysis, which also holds every scan_out low; the
# specification ignores bits 31:30 and 63:62 of s_axis_tdata, and no register keeps apb_pwdata[31:30].
set no_arcs {scan_en test_mode scan_out* {s_axis_tdata\[3[01]\]} {s_axis_tdata\[6[23]\]} {apb_pwdata\[3[01]\]}}
proc clock_of { name } {
  if { [string match {scan_*\[16\]} $name] || [string match apb_* $name] } {
    return pclk
  }
  return clk
}

foreach corner {slow fast} {
  set cell [lindex [get_lib_cells wadmal_pse_$corner/wadmal_pse] 0]
  check { $cell ne "" } "no cell wadmal_pse in the $corner model"
  if { $cell eq "" } continue
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_bus] } {
      set bits [$port member_iterator]
      while { [$bits has_next] } {
        lappend ports [get_name [$bits next]]
      }
      $bits finish
    } elseif { ![$port is_pwr_gnd] } {
      lappend ports [get_name $port]
    }
  }
  $iterator finish
  set ports [lsort $ports]
  check { $ports eq $lef_pins } "the $corner model's ports differ from the abstract's pins"

  # Sort the arcs by port, role and clock
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [expr { [$arc_set from] eq "NULL" ? [get_name [$arc_set to]] : [get_name [$arc_set from]] }]
    set to [get_name [$arc_set to]]
    set role [$arc_set role]
    dict lappend arcs $to [list $role $from]
  }
  set summary {}
  foreach port $ports {
    set held [expr { [dict exists $arcs $port] ? [lsort -unique [dict get $arcs $port]] : {} }]
    set bare 0
    foreach pattern $no_arcs {
      if { [string match $pattern $port] } {
        set bare 1
      }
    }
    if { $port in {clk pclk} } {
      set roles [lsort -unique [lmap arc $held { lindex $arc 0 }]]
      foreach role {width period {min clock tree path} {max clock tree path}} {
        check { $role in $roles } "clock $port has no $role arc in the $corner model"
      }
      dict lappend summary "$port: [join $roles {, }]" $port
      continue
    }
    if { $bare } {
      check { $held eq {} } "$port should hold no arc in the $corner model, holds $held"
      dict lappend summary "no arc" $port
      continue
    }
    set clock [clock_of $port]
    set direction [dict get $directions $port]
    if { $port in {rst_n presetn} } {
      check { [llength $held] > 0 } "reset $port holds no arc in the $corner model"
      dict lappend summary "reset: $held" $port
    } elseif { $direction eq "INPUT" } {
      check { "setup $clock" in $held && "hold $clock" in $held } "input $port lacks setup or hold against $clock ($held)"
      dict lappend summary "input: [join $held {, }]" $port
    } else {
      check { [llength $held] > 0 && [lsort -unique [lmap arc $held { lindex $arc 1 }]] eq $clock } \
        "output $port is not launched by $clock alone ($held)"
      dict lappend summary "output: [join [lsort -unique $held] {, }]" $port
    }
  }
  dict for {arcs_held names} $summary {
    puts "Models: $corner, [llength $names] ports, $arcs_held ([lindex $names 0] ...)"
  }
}

# Time the top through each model with propagated clocks, as the integration does
# With ideal clocks the timer takes the block's clock tree out of its clock-to-output arcs.
create_clock -name clk -period 938 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
# Derate the model's arcs as the block's own constraints derate its cells, since the models hold
# underated delays.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_load 10 [all_outputs]
set_load 4 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
foreach port [get_ports -filter "direction == output"] {
  set_output_delay 0 -clock [clock_of [get_name $port]] $port
}
# Read the late and early arrival of a port from the timer's report
proc port_arrival { corner port } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_ports $port]]
  set late {}
  set early {}
  foreach {edge times} [regexp -all -inline {[rf] (-?[0-9.]+:-?[0-9.]+)} $text] {
    lassign [split [lindex $times 0] :] low high
    lappend early $low
    lappend late $high
  }
  if { $late eq {} } {
    return {}
  }
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

set arrivals [open $out/model_arrivals_$first.tsv w]
puts $arrivals "corner\tport\tlate_ps\tearly_ps"
foreach corner $corners {
  foreach port [lsort [lmap port [get_ports -filter "direction == output"] { get_name $port }]] {
    set times [port_arrival $corner $port]
    if { $times ne {} } {
      puts $arrivals [format "%s\t%s\t%.2f\t%.2f" $corner $port {*}$times]
    }
  }
}
close $arrivals
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 1 -to [get_ports m_axis_tvalid] \
    > $out/top_${first}_first_$corner.txt
}
report_design_area

# Check the leakage in the top's power report, for the corner read first alone
# With several corners loaded, report_power gives a macro's leakage at the first one only.
report_power -corner $first > $out/top_power_$first.txt
set leakage ""
set power [open $out/top_power_$first.txt]
foreach line [split [read $power] "\n"] {
  if { [lindex $line 0] eq "Macro" } {
    set leakage [lindex $line 3]
  }
}
close $power
check { [string is double -strict $leakage] && $leakage > 0 } "no macro leakage in the $first power report"
puts "Top: macro leakage $leakage W in the $first corner's power report"

# Compare both corners' clock-to-output
# FF cells switch in well under 0.8 of their SS delay, so a ratio near 1 means slow delays in the fast view.
set late {}
set file [open $out/model_arrivals_$first.tsv]
gets $file
while { [gets $file line] >= 0 } {
  lassign [split $line \t] corner port late_ps
  dict set late $corner $port $late_ps
}
close $file
set ratios {}
dict for {port slow_ps} [dict get $late slow] {
  lappend ratios [expr { [dict get $late fast $port] / $slow_ps }]
}
set worst [tcl::mathfunc::max {*}$ratios]
puts [format "Top: FF clock-to-output over SS at most %.2f over %d outputs" $worst [llength $ratios]]
check { $worst < 0.8 } "the fast model's clock-to-output comes near the slow one's (ratio $worst)"
set timed 0
foreach port [get_ports -filter "direction == output"] {
  set bare 0
  foreach pattern $no_arcs {
    if { [string match $pattern [get_name $port]] } {
      set bare 1
    }
  }
  incr timed [expr { !$bare }]
}
check { [llength $ratios] == $timed } "[llength $ratios] outputs have a launch in the top, expected $timed"

puts "Abstract read-back: $checks checks, $failures failed"
if { $failures } {
  exit 1
}
