# HOLD control: time the routed ECO on the open extractor's parasitics

source $::env(SCRIPTS_DIR)/util.tcl
set hold_margin $::env(HOLD_SLACK_MARGIN)
set modes {func shift}
set corners [list $::env(ECO_CORNER)]

# Read one corner's libraries only, as the sign-off does, since a session with several corners
# links each cell to the first view read
foreach file $::env([string toupper $::env(ECO_CORNER)]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -name routed $::env(ECO_SPEF)

# One scene for each mode and corner, with the port delays counted from the tree
set ::clock_tree_built 1
set scenes {}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef routed
    lappend scenes ${mode}_$corner
  }
  read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# Worst slack of a scene, early or late, and the endpoints under a margin
proc worst_path { scene path_delay } {
  set worst [list "" ""]
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { [lindex $worst 0] eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc endpoints_under { scene path_delay margin } {
  set found {}
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}

# Every scene's worst setup and hold
foreach scene $scenes {
  lassign [worst_path $scene max] setup setup_end
  lassign [worst_path $scene min] hold hold_end
  puts [format "Timing %-14s setup %8.2f ps at %-50s hold %8.2f ps at %s" $scene $setup $setup_end $hold $hold_end]
}

# The patch's own paths: through each new net, and into and out of the used spare flops
set ends {}
foreach net [get_nets eco_*] {
  lappend ends $net
}
foreach scene $scenes {
  set mode_corner [split $scene _]
  foreach kind {max min} {
    set worst ""
    foreach net $ends {
      set paths [find_timing_paths -through $net -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [get_full_name $net] [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if { $worst ne "" } {
      puts [format "Patch %-14s %s worst %8.2f ps through %-24s to %s" $scene $kind {*}$worst]
    }
    foreach net $ends {
      foreach path [find_timing_paths -through $net -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        puts [format "Net %-24s %-14s %s %8.2f ps to %s" [get_full_name $net] $scene $kind [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
foreach flop $::env(ECO_FLOPS) {
  foreach scene $scenes {
    foreach kind {max min} {
      set paths [find_timing_paths -to [get_pins $flop/D] -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1]
      foreach path $paths {
        puts [format "Flop %-16s %-14s %s into D %8.2f ps" $flop $scene $kind [get_property $path slack]]
      }
    }
  }
}

# Hold endpoints under the margin at the fast and typical corners
set under 0
foreach scene $scenes {
  if { $::env(ECO_CORNER) eq "slow" } {
    continue
  }
  foreach entry [endpoints_under $scene min $hold_margin] {
    puts [format "Hold under %g ps: %-14s %-60s %8.2f" $hold_margin $scene {*}$entry]
    incr under
  }
}
puts "Timing: $under hold endpoints under $hold_margin ps"
