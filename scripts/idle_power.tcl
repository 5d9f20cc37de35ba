# Standard-cell power of the load and idle windows

# Read the kit's views at the power corner
set kit $::env(POWER_KIT)
set corner $::env(POWER_CORNER)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${flavour}_${corner}_nldm_*]] {
    read_liberty $library
  }
}
foreach macro $::env(POWER_MACROS) {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/NLDM/$macro.lib
}

# Read the layout and its constraints
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $kit/setRC.tcl

# Take wires from the routing where there is some, else estimate them from the placement
if { $::env(POWER_PARASITICS) == "extract" } {
  puts "Power: parasitics extracted from the routing"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  # Read the extraction back as SPEF, which is how the timer takes it
  write_spef $::env(POWER_SPEF)
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
} else {
  puts "Power: parasitics estimated from the placement, ideal clocks"
  estimate_parasitics -placement
}

# Report each window from its own activity
foreach window {load idle} {
  set saif $::env(POWER_[string toupper $window]_SAIF)
  puts "Power: window $window, activity $saif"
  read_saif -scope $::env(POWER_SCOPE) $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if { ![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing] } {
    puts -nonewline $annotation
    error "no annotation counts for the $window window"
  }
  puts "Power: annotated $annotated of [expr { $annotated + $missing }] pins"
  report_power -digits 6
  puts "Power: end of window $window"
}
