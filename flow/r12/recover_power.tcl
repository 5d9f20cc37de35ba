# Power recovery on the routed wires

namespace eval recover {
  variable started [clock seconds]
  variable slack_threshold [expr { [info exists ::env(RECOVER_SLACK_PS)] ? $::env(RECOVER_SLACK_PS) : 80 }]
  variable min_setup [expr { [info exists ::env(RECOVER_MIN_SETUP_PS)] ? $::env(RECOVER_MIN_SETUP_PS) : 19 }]
  variable min_hold [expr { [info exists ::env(RECOVER_MIN_HOLD_PS)] ? $::env(RECOVER_MIN_HOLD_PS) : 10 }]
  variable setup_scenes {}
  variable hold_scenes {}
  variable power_scene ""
  variable start_setup {}
  variable start_hold {}
  variable frozen {}
  variable original {}
}
if { $recover::slack_threshold <= $recover::min_setup } {
  utl::error FLW 9301 "Recovery: the slack threshold ($recover::slack_threshold ps) must exceed the setup floor\
    ($recover::min_setup ps)"
}
puts "Recovery: cells on paths with over $recover::slack_threshold ps of setup slack at SS;\
  setup held at $recover::min_setup ps at SS, hold at $recover::min_hold ps at FF"

# Check that the layout is routed
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
       && [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  utl::error FLW 9302 "Recovery: $unrouted nets have no routed wires"
}

# Time each mode at the corners of the flow, every mode with its own scenes
# Naming the first mode drops the constraints that the flow loaded, which no later step of
# detailed routing reads. The first mode keeps the flow's scenes, which are named by corner.
set sdc_files [expr { [info exists ::env(RECOVER_SDC_FILES)] ? $::env(RECOVER_SDC_FILES) :
  [list $::env(PROJECT_DIR)/constraints/func.sdc $::env(PROJECT_DIR)/constraints/shift.sdc] }]
set corners [lmap scene [get_scenes] { get_name $scene }]
foreach corner {slow fast} {
  if { $corner ni $corners } {
    utl::error FLW 9303 "Recovery: the flow has no $corner corner (corners: $corners)"
  }
}
set ::clock_tree_built 1
set modes {}
foreach file $sdc_files {
  set mode [file rootname [file tail $file]]
  if { [llength $modes] == 0 } {
    set_mode $mode
    read_sdc -mode $mode $file
    lappend recover::setup_scenes slow
    lappend recover::hold_scenes fast
  } else {
    read_sdc -mode $mode $file
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    lappend recover::setup_scenes ${mode}_slow
    lappend recover::hold_scenes ${mode}_fast
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
  lappend modes $mode
}
set_mode [lindex $modes 0]
if { "typical" in $corners } {
  set recover::power_scene typical
}
puts "Recovery: modes $modes, setup in scenes $recover::setup_scenes, hold in $recover::hold_scenes"

# Extract the routed wires for every scene
proc recover::extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_recover.spef
  read_spef $::env(RESULTS_DIR)/5_2_recover.spef
  file delete $::env(RESULTS_DIR)/5_2_recover.spef
}

# Find the endpoints under a slack in some scenes, each with its worst slack and path
proc recover::endpoints { scenes delay limit } {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scenes -slack_max $limit \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0] } {
      dict set found $name [list $slack $path]
    }
  }
  return $found
}

# Find the worst slack of some scenes
proc recover::worst { scenes delay } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# List the endpoints that fall under a floor, or sink further if they were already under it
# An endpoint already under a floor may drift by 0.25 ps, the reach of a changed register on a
# shared clock net or of a rerouted neighbour. One that crosses a floor misses at once.
proc recover::misses { before scenes delay floor } {
  set misses {}
  dict for {name record} [endpoints $scenes $delay $floor] {
    set slack [lindex $record 0]
    set limit $floor
    if { [dict exists $before $name] } {
      set limit [expr { [lindex [dict get $before $name] 0] - 0.25 }]
    }
    if { $slack < $limit } {
      lappend misses [list [expr { $limit - $slack }] [lindex $record 1]]
    }
  }
  return $misses
}

# Count the pins over their slew, load and fanout limits
proc recover::drv_counts { } {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# Count the standard cells by threshold voltage
proc recover::vt_counts { } {
  set counts {SLVT 0 LVT 0 RVT 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    switch -regexp -- $name {
      {_SL$} { dict incr counts SLVT }
      {_L$} { dict incr counts LVT }
      {_R$} { dict incr counts RVT }
    }
  }
  return $counts
}

# Sum the power of the standard cells at the power corner: internal, switching, leakage, in mW
proc recover::power { } {
  variable power_scene
  if { $power_scene eq "" } {
    return {}
  }
  set power [sta::design_power [lindex [get_scenes $power_scene] 0]]
  set cells {}
  foreach index {0 1 2 3} {
    lappend cells [expr { ([lindex $power $index] - [lindex $power [expr { 16 + $index }]]) * 1e3 }]
  }
  return $cells
}

# Print a summary of the layout's state
proc recover::state { label } {
  variable setup_scenes
  variable hold_scenes
  set setup [worst $setup_scenes max]
  set hold [worst $hold_scenes min]
  set counts [vt_counts]
  set all [expr { [dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] }]
  set line [format "Recovery %s, %d s: WNS %.2f ps at SS, WHS %.2f ps at FF, SLVT %d (%.1f%%), LVT %d, RVT %d" \
    $label [expr { [clock seconds] - $recover::started }] $setup $hold [dict get $counts SLVT] \
    [expr { 100.0 * [dict get $counts SLVT] / $all }] [dict get $counts LVT] [dict get $counts RVT]]
  set power [power]
  if { $power ne "" } {
    append line [format ", cells at TT: internal %.3f, switching %.3f, leakage %.4f, total %.3f mW" {*}$power]
  }
  puts $line
  return [list $setup $hold $counts $power [drv_counts]]
}

# Tell which cells may change: placed standard cells with timing views, off the clock network
# Clock gates, tie cells, spares, dont_touch cells and the cells at the ports stay as they are, and
# so do the drivers of SRAM pins: a downsized inverter on a long wire to an SRAM input met the slew
# limit on the router's extraction and missed it by 45 ps on the sign-off's.
# Registers may change threshold but not size. Their footprint stays, and the clock pin's load
# changes by some 3%.
proc recover::movable { } {
  set block [ord::get_db_block]
  set clock_cells {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_property $source is_port] } {
        set net [[$block findBTerm [get_full_name $source]] getNet]
      } else {
        set net [[sta::sta_to_db_pin $source] getNet]
      }
      if { $net ne "NULL" } {
        lappend nets $net
      }
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
           || [dict exists $clock_cells [$inst getName]] } {
        continue
      }
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
         || [regexp {^(TAPCELL|FILLER|DECAP|ICG|TIE)} $master] || [string match spare_* $name]
         || [dict exists $clock_cells $name] } {
      continue
    }
    set port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [llength [$net getBTerms]] > 0 } {
        set port 1
      }
      if { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          if { [[[$load getInst] getMaster] isBlock] } {
            set port 1
          }
        }
      }
    }
    if { !$port } {
      dict set movable $name $inst
    }
  }
  puts "Recovery: [dict size $movable] cells may change, [dict size $clock_cells] clock network cells stay,\
    [expr { [clock seconds] - $recover::started }] s"
  return $movable
}

# Tell whether a master can take another's place: same height and pins, no more width, and a
# timing view at every corner with as many arcs
# The kit's RVT XOR2 and XNOR2 lack an arc at some corners, which would leave paths untimed.
proc recover::fits { from to } {
  variable fit_cache
  if { [info exists fit_cache($from,$to)] } {
    return $fit_cache($from,$to)
  }
  set db [ord::get_db]
  set a [$db findMaster $from]
  set b [$db findMaster $to]
  set fits 0
  if { $b ne "NULL" && [$a getHeight] == [$b getHeight] && [$b getWidth] <= [$a getWidth]
       && [lsort [lmap m [$a getMTerms] { $m getName }]] eq [lsort [lmap m [$b getMTerms] { $m getName }]] } {
    set from_cells [get_lib_cells -quiet */$from]
    set to_cells [get_lib_cells -quiet */$to]
    if { [llength $to_cells] == [llength $from_cells] && [llength $to_cells] > 0 } {
      set arcs [lsort -unique [concat [lmap cell $from_cells { llength [$cell timing_arc_sets] }] \
        [lmap cell $to_cells { llength [$cell timing_arc_sets] }]]]
      set fits [expr { [llength $arcs] == 1 }]
    }
  }
  set fit_cache($from,$to) $fits
  return $fits
}

# Name the master one threshold step up: SLVT to LVT, LVT to RVT
proc recover::vt_step { master } {
  if { [regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour] } {
    set to ${base}_ASAP7_75t_[expr { $flavour eq "SL" ? "L" : "R" }]
    set db [ord::get_db]
    if { [fits $master $to] && [[$db findMaster $master] getWidth] == [[$db findMaster $to] getWidth] } {
      return $to
    }
  }
  return ""
}

# Name the next smaller drive of the same function and threshold that the flow may use
proc recover::size_step { master } {
  variable families
  if { ![info exists families] } {
    set families {}
    foreach library [[ord::get_db] getLibs] {
      foreach candidate [$library getMasters] {
        set name [$candidate getName]
        if { ![regexp {^(.+?)x(p?\d+(?:p\d+)?)(?:f|DC)?_ASAP7_75t_(SL|L|R)$} $name -> base drive flavour] } {
          continue
        }
        set barred 0
        foreach pattern [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {} }] {
          if { [string match $pattern $name] } {
            set barred 1
          }
        }
        if { !$barred } {
          set strength [expr { [string match p* $drive] ? "0.[string range $drive 1 end]" : [string map {p .} $drive] }]
          dict lappend families $base/$flavour [list $name $strength]
        }
      }
    }
  }
  if { ![regexp {^(.+?)x(p?\d+(?:p\d+)?)(?:f|DC)?_ASAP7_75t_(SL|L|R)$} $master -> base drive flavour]
       || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $base] || ![dict exists $families $base/$flavour] } {
    return ""
  }
  set strength [expr { [string match p* $drive] ? "0.[string range $drive 1 end]" : [string map {p .} $drive] }]
  set best ""
  set best_strength 0
  foreach candidate [dict get $families $base/$flavour] {
    lassign $candidate name other
    if { $other < $strength && $other > $best_strength && [fits $master $name] } {
      set best $name
      set best_strength $other
    }
  }
  return $best
}

# Give each cell its worst setup slack over the scenes, from its output pins
proc recover::cell_slacks { movable } {
  set slacks {}
  dict for {name inst} $movable {
    set worst ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if { $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
          set worst $slack
        }
      }
    }
    if { $worst ne "" } {
      dict set slacks $name $worst
    }
  }
  return $slacks
}

# Put cells on the given masters
proc recover::swap { changes } {
  set block [ord::get_db_block]
  dict for {name master} $changes {
    replace_cell [sta::db_to_sta_inst [$block findInst $name]] $master
  }
}

# Pick the cells of a batch to take back for each path that misses
# Along a setup path these are the changed cells of most delay, until the share of delay that the
# change added covers the miss, or all of them once the rounds run out. Around a hold path they are
# the cells that load its nets, whose smaller pins sped it up. Around both they are the registers
# that share a clock net with the path's ends, whose clock pins moved the clock's arrival.
proc recover::culprits { misses batch delay all } {
  set culprits {}
  foreach miss $misses {
    lassign $miss short path
    set on_path {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { [get_property $pin is_port] } {
        set previous ""
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set name [[$iterm getInst] getName]
      if { $delay eq "max" && [dict exists $batch $name] && $previous ne "" && [lindex $previous 0] eq $name } {
        dict set on_path $name [expr { $arrival - [lindex $previous 1] }]
      }
      if { $delay eq "min" && [$iterm getNet] ne "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { [dict exists $batch [[$load getInst] getName]] } {
            dict set culprits [[$load getInst] getName] 1
          }
        }
      }
      set previous [list $name $arrival]
    }
    set clock_pins [list [get_property $path endpoint_clock_pin]]
    if { [get_property [get_property $path startpoint] is_register_clock] } {
      lappend clock_pins [get_property $path startpoint]
    }
    foreach pin $clock_pins {
      if { $pin eq "" || [get_property $pin is_port] } {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach load [$net getITerms] {
        if { [dict exists $batch [[$load getInst] getName]] } {
          dict set culprits [[$load getInst] getName] 1
        }
      }
    }
    set regained 0.0
    foreach {name cell_delay} [lsort -stride 2 -index 1 -real -decreasing $on_path] {
      if { !$all && $regained > $short + 1.0 } {
        break
      }
      dict set culprits $name 1
      set regained [expr { $regained + 0.25 * $cell_delay }]
    }
  }
  return [dict keys $culprits]
}

# Try a batch of changes and take back what breaks a floor, returning the changes that stay
# A change misses when an endpoint falls under the setup floor or the hold floor, or sinks further
# where it was already under it, or when slew, load or fanout limits are broken more often.
proc recover::try_batch { kind batch slacks setup_floor } {
  variable setup_scenes
  variable hold_scenes
  variable min_hold
  variable frozen
  set setup_before [endpoints $setup_scenes max $setup_floor]
  set hold_before [endpoints $hold_scenes min $min_hold]
  set drv_before [drv_counts]
  set undo {}
  dict for {name master} $batch {
    dict set undo $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  swap $batch
  for { set round 0 } { $round < 10 && [dict size $batch] > 0 } { incr round } {
    set setup_misses [misses $setup_before $setup_scenes max $setup_floor]
    set hold_misses [misses $hold_before $hold_scenes min $min_hold]
    set drv_after [drv_counts]
    set drv_worse 0
    foreach after $drv_after before $drv_before {
      if { $after > $before } {
        set drv_worse 1
      }
    }
    if { [llength $setup_misses] == 0 && [llength $hold_misses] == 0 && !$drv_worse } {
      break
    }

    # Take back the culprits, or else the half of the batch that had the least slack
    set back [concat [culprits $setup_misses $batch max [expr { $round >= 5 }]] [culprits $hold_misses $batch min 1]]
    if { $drv_worse } {
      lappend back {*}[drv_culprits $batch]
    }
    set back [lsort -unique $back]
    if { [llength $back] == 0 } {
      set by_slack [lsort -real -stride 2 -index 1 [dict filter $slacks script {name slack} { dict exists $batch $name }]]
      set back [lrange [dict keys $by_slack] 0 [expr { max(0, [dict size $batch] / 2 - 1) }]]
    }
    if { $round == 9 } {
      set back [dict keys $batch]
    }
    set restore {}
    foreach name $back {
      dict set restore $name [dict get $undo $name]
      dict unset batch $name
      dict set frozen $kind/$name 1
    }
    swap $restore
    puts [format "Recovery:   took back %d cells for %d setup and %d hold misses%s" [llength $back] \
      [llength $setup_misses] [llength $hold_misses] [expr { $drv_worse ? ", and broken limits" : "" }]]
  }
  return $batch
}

# Name the changed cells that drive a pin over its slew, load or fanout limit
proc recover::drv_culprits { batch } {
  set report $::env(REPORTS_DIR)/5_route_recover_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set source [open $report]
  set names {}
  foreach line [split [read $source] \n] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $slash < 0 || $inst eq "NULL" } {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL" } {
      continue
    }
    set driver [[[[$iterm getNet] getFirstOutput] getInst] getName]
    if { [dict exists $batch $driver] } {
      lappend names $driver
    }
  }
  close $source
  return $names
}

# Run rounds of one kind of change, from the cells of most slack down to the threshold
# A cell's slack is the worst of the paths through it, so a round touches only paths with more
# slack than its bound, and each round's bound is lower than the last.
proc recover::rounds { kind movable setup_floor } {
  variable slack_threshold
  variable frozen
  variable original
  set bounds [lsort -unique -real -decreasing [lmap bound {400 250 160 120 100} {
    expr { max($bound, $slack_threshold) } }]]
  lappend bounds $slack_threshold
  set changed {}
  set block [ord::get_db_block]
  foreach bound [lsort -unique -real -decreasing $bounds] {
    for { set again 0 } { $again < 2 } { incr again } {
      set batch {}
      set slacks [cell_slacks $movable]
      dict for {name slack} $slacks {
        if { $slack <= $bound || [dict exists $frozen $kind/$name] } {
          continue
        }
        set master [[$block findInst $name] getMaster]
        set to [expr { $kind eq "vt" ? [vt_step [$master getName]] : [size_step [$master getName]] }]
        if { $to ne "" } {
          dict set batch $name $to
          if { ![dict exists $original $name] } {
            dict set original $name [$master getName]
          }
        }
      }
      if { [dict size $batch] == 0 } {
        break
      }
      set tried [dict size $batch]
      set kept [try_batch $kind $batch $slacks $setup_floor]
      dict for {name master} $kept {
        dict set changed $name $master
      }
      puts [format "Recovery: %s round over %g ps, %d s: %d tried, %d kept" \
        [expr { $kind eq "vt" ? "threshold" : "size" }] $bound [expr { [clock seconds] - $recover::started }] \
        $tried [dict size $kept]]
    }
  }
  return $changed
}

# Extract the wires and time the start
recover::extract
set recover::start_state [recover::state start]
set recover::start_setup [recover::endpoints $recover::setup_scenes max $recover::min_setup]
set recover::start_hold [recover::endpoints $recover::hold_scenes min $recover::min_hold]
set movable [recover::movable]

# Take the routes as they stand, so that the nets of resized cells can be routed again
if { [info exists ::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Downsize first, on the wires of the old sizes, with a guard above the setup floor for the new
# routes. The threshold rounds then run on the extracted new routes.
set route_guard 5.0
set resized [recover::rounds size $movable [expr { $recover::min_setup + $route_guard }]]

# Drop the wires of every net of a resized cell and route them again
set dropped {}
foreach name [dict keys $resized] {
  if { [dict get $resized $name] eq [dict get $recover::original $name] } {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $dropped [$net getName]] } {
      dict set dropped [$net getName] 1
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "Recovery: [dict size $resized] cells downsized, [dict size $dropped] of their nets to route again"
global_route -end_incremental
if { [dict size $dropped] > 0 } {
  set drc_report $::env(REPORTS_DIR)/5_route_recover_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set source [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $source]]
  close $source
  if { $violations > 0 } {
    utl::error FLW 9305 "Recovery: the router left $violations violations on the resized cells' nets ($drc_report)"
  }
  recover::extract
  recover::state resized
}

# Raise thresholds on the extracted routes
recover::rounds vt $movable $recover::min_setup

# Extract again and hold the result to both floors against the start
# Threshold changes along a path that misses are taken back. They need no new wires, so the
# extraction stays valid.
recover::extract
for { set tries 0 } { $tries < 3 } { incr tries } {
  set setup_misses [recover::misses $recover::start_setup $recover::setup_scenes max $recover::min_setup]
  set hold_misses [recover::misses $recover::start_hold $recover::hold_scenes min $recover::min_hold]
  if { [llength $setup_misses] == 0 && [llength $hold_misses] == 0 } {
    break
  }
  set thresholds_only {}
  dict for {name master} $recover::original {
    set now [[[$block findInst $name] getMaster] getName]
    if { $now ne $master && [regsub {_ASAP7_75t_.*} $now {}] eq [regsub {_ASAP7_75t_.*} $master {}] } {
      dict set thresholds_only $name $master
    }
  }
  set back [lsort -unique [concat [recover::culprits $setup_misses $thresholds_only max 1] \
    [recover::culprits $hold_misses $thresholds_only min 1]]]
  if { [llength $back] == 0 } {
    break
  }
  recover::swap [dict filter $thresholds_only script {name master} { expr { $name in $back } }]
  puts "Recovery: took back the thresholds of [llength $back] cells for [llength $setup_misses] setup and\
    [llength $hold_misses] hold misses against the start"
}
set setup_misses [recover::misses $recover::start_setup $recover::setup_scenes max $recover::min_setup]
set hold_misses [recover::misses $recover::start_hold $recover::hold_scenes min $recover::min_hold]
set end_state [recover::state end]

# Report the changes and the figures before and after
set to_rvt 0
set registers_to_rvt 0
set to_lvt 0
set downsized 0
dict for {name master} $recover::original {
  set now [[[$block findInst $name] getMaster] getName]
  if { $now eq $master } {
    continue
  }
  if { [string match *_R $now] && ![string match *_R $master] } {
    incr to_rvt
    if { [regexp {^(SDF|DFF)} $now] } {
      incr registers_to_rvt
    }
  } elseif { [string match *_L $now] && [string match *_SL $master] } {
    incr to_lvt
  }
  if { [regsub {_ASAP7_75t_.*} $now {}] ne [regsub {_ASAP7_75t_.*} $master {}] } {
    incr downsized
  }
}
lassign $recover::start_state setup_start hold_start counts_start power_start drv_start
lassign $end_state setup_end hold_end counts_end power_end drv_end
puts "Recovery: before and after"
puts [format "  %-28s %12s %12s" "" start end]
puts [format "  %-28s %12.2f %12.2f" "WNS at SS (ps)" $setup_start $setup_end]
puts [format "  %-28s %12.2f %12.2f" "WHS at FF (ps)" $hold_start $hold_end]
foreach vt {SLVT LVT RVT} {
  puts [format "  %-28s %12d %12d" "$vt cells" [dict get $counts_start $vt] [dict get $counts_end $vt]]
}
puts [format "  %-28s %12s %12d" "cells to RVT" "" $to_rvt]
puts [format "  %-28s %12s %12d" "registers among them" "" $registers_to_rvt]
puts [format "  %-28s %12s %12d" "cells from SLVT to LVT" "" $to_lvt]
puts [format "  %-28s %12s %12d" "cells downsized" "" $downsized]
puts [format "  %-28s %12s %12s" "slew, load, fanout misses" [join $drv_start /] [join $drv_end /]]
if { $power_start ne "" } {
  foreach label {"internal at TT (mW)" "switching at TT (mW)" "leakage at TT (mW)" "total at TT (mW)"} \
    before $power_start after $power_end {
    puts [format "  %-28s %12.4f %12.4f" $label $before $after]
  }
  report_power -corner $recover::power_scene
} else {
  puts "Recovery: no typical corner is loaded, so no power figures at TT"
  report_power -corner slow
}
puts "Recovery: [expr { [clock seconds] - $recover::started }] s"
foreach {kind misses} [list setup $setup_misses hold $hold_misses] {
  foreach miss $misses {
    lassign $miss short path
    puts [format "Recovery: %s miss at %s, %.2f ps, %.2f ps short" $kind [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] $short]
  }
}
if { [llength $setup_misses] > 0 || [llength $hold_misses] > 0 } {
  utl::error FLW 9304 "Recovery: [llength $setup_misses] setup and [llength $hold_misses] hold endpoints\
    under their floors after extraction"
}
