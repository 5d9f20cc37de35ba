# High-fanout nets at SS on the routed layout

set results $::env(FANOUT_RESULTS)
set out $::env(FANOUT_OUT)
set platform /opt/orfs/flow/platforms/asap7

# Read the layout, the SS libraries, the flow's extraction and the constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr { $group eq "INVBUF" ? "220122" : "211120" }]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $results/6_final.def
read_spef [expr { [info exists ::env(FANOUT_SPEF)] ? $::env(FANOUT_SPEF) : "$results/6_final.spef" }]
set ::clock_tree_built 1
read_sdc $::env(FANOUT_SDC)
set_propagated_clock [all_clocks]

puts "Fanout: func at SS"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/worst_setup.rpt

set limit 50.0
set fanout_limit 32
set block [ord::get_db_block]

# Slack of a net's driver pin, in ps; INF where no constrained path passes
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

proc pin_slack { name } {
  if { [string first / $name] < 0 } {
    set object [get_ports -quiet $name]
  } else {
    set object [get_pins -quiet $name]
  }
  if { $object == "" } {
    return INF
  }
  set slack [get_property $object slack_max]
  if { $slack == "" } {
    return INF
  }
  return $slack
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Sinks that a net reaches through buffers and inverters of any origin
proc sinks_through_buffers { net depth } {
  set count 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $depth < 12 && [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          incr count [sinks_through_buffers [$output getNet] [expr { $depth + 1 }]]
        }
      }
    } else {
      incr count
    }
  }
  incr count [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] { $bterm getIoType }] OUTPUT]]
  return $count
}

proc exclusion { net driver } {
  set name [$net getName]
  if { [$net getSigType] == "CLOCK" } { return clock }
  if { [regexp {^(clk|pclk)$} $driver] } { return clock }
  if { [regexp {^clkbuf_} $driver] || [regexp {/GCLK$} $driver] } { return clock }
  if { [regexp -nocase {scan_en} "$name $driver"] } { return scan_en }
  if { [regexp -nocase {reset|rst|released} "$name $driver"] } { return reset }
  return ""
}

# High-fanout nets, by the loads on the net and by the sinks behind its buffers
set file [open $out/high_fanout.tsv w]
puts $file "net\tdriver\tloads\tsinks_through_buffers\tslack_ps\texcluded"
set listed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set loads [llength [loads_of $net]]
  if { $loads <= $fanout_limit } {
    continue
  }
  set driver [driver_of $net]
  set sinks [sinks_through_buffers $net 0]
  set slack [pin_slack $driver]
  puts $file "[$net getName]\t$driver\t$loads\t$sinks\t$slack\t[exclusion $net $driver]"
  incr listed
}
close $file
puts "Fanout: $listed nets with more than $fanout_limit loads written to $out/high_fanout.tsv"

# Registers whose output reaches more than the limit through buffers, on paths under the slack limit
set file [open $out/register_fanout.tsv w]
puts $file "register\tloads\tsinks_through_buffers\tslack_ps\texcluded"
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set sinks [sinks_through_buffers $net 0]
    if { $sinks <= $fanout_limit } {
      continue
    }
    set driver "[$inst getName]/[[$iterm getMTerm] getName]"
    puts $file "[$inst getName]\t[llength [loads_of $net]]\t$sinks\t[pin_slack $driver]\t[exclusion $net $driver]"
  }
}
close $file

# Each copy of the replicated registers: loads, sinks and the worst path through it
set file [open $out/replicated.tsv w]
puts $file "register\tmaster\tloads\tsinks_through_buffers\tslack_ps\tslack_at_D_ps"
set patterns {
  u_normal_pipeline.u_loop.continue_issue* u_normal_pipeline.u_loop.row_continue*
  u_normal_pipeline.u_loop.entry_now* u_normal_pipeline.u_loop.row_entry* u_normal_pipeline.u_loop.matrix_entry*
  u_normal_pipeline.u_loop.second_issue* u_normal_pipeline.u_loop.row_second*
  u_normal_pipeline.u_loop.u_renormalizer.coarse* u_normal_pipeline.u_loop.u_renormalizer.fine*
  u_normal_pipeline.u_loop.u_renormalizer.shift*
}
set copies 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set matched 0
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      set matched 1
    }
  }
  if { !$matched } {
    continue
  }
  incr copies
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  set d_slack [pin_slack "$name/D"]
  puts $file "$name\t[[$inst getMaster] getName]\t[llength [loads_of $net]]\t[sinks_through_buffers $net 0]\t[pin_slack $name/QN]\t$d_slack"
}
close $file
puts "Fanout: $copies replicated register copies written to $out/replicated.tsv"

# Start points of the setup paths under the slack limit
set file [open $out/near_paths.tsv w]
puts $file "slack_ps\tstartpoint\tendpoint"
set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  puts $file "[get_property $path slack]\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
}
close $file
puts "Fanout: [llength $paths] endpoints under $limit ps written to $out/near_paths.tsv"

# Summarize the copies and the high-fanout nets near the worst slack
set worst_copy INF
set reader [open $out/replicated.tsv]
gets $reader
while { [gets $reader line] >= 0 } {
  set slack [lindex [split $line \t] 4]
  if { $slack != "INF" && ($worst_copy == "INF" || $slack < $worst_copy) } {
    set worst_copy $slack
  }
}
close $reader
set near 0
set reader [open $out/high_fanout.tsv]
gets $reader
while { [gets $reader line] >= 0 } {
  lassign [split $line \t] net driver loads sinks slack excluded
  if { $excluded eq "" && $slack != "INF" && $slack < $limit } {
    incr near
    puts "Fanout: $net ($loads loads, driver $driver) at [format %.1f $slack] ps"
  }
}
close $reader
puts "Fanout: worst path through a replicated copy [format %.1f $worst_copy] ps"
puts "Fanout: $near nets with more than $fanout_limit loads, not clock, reset or scan_en, under $limit ps"
