# Layout and constraints at one corner

# Read the kit's views at the corner
set kit $::env(TIMING_KIT)
set corner $::env(TIMING_CORNER)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${flavour}_${corner}_nldm_*]] {
    read_liberty $library
  }
}
foreach macro $::env(TIMING_MACROS) {
  read_lef $kit/lef/$macro.lef
  read_liberty $kit/lib/NLDM/$macro.lib
}

# Read the layout and its constraints, with clocks through the tree
read_def $::env(TIMING_DEF)
read_sdc $::env(TIMING_SDC)
source $kit/setRC.tcl
if { $::env(TIMING_PARASITICS) == "extract" } {
  puts "Timing: parasitics extracted from the routing"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  # Read the extraction back as SPEF, which is how the timer takes it
  write_spef $::env(TIMING_SPEF)
  read_spef $::env(TIMING_SPEF)
} else {
  puts "Timing: parasitics estimated from the placement"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
