# Worst setup paths at SS through named cells

set out $::env(THROUGH_OUT)
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7

# Read the layout, the SS libraries, the sign-off's extraction and the constraints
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
read_def $::env(THROUGH_DEF)
read_spef $::env(THROUGH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(THROUGH_SDC)
set_propagated_clock [all_clocks]

# Report times in ns, as the sign-off's reports give them; the libraries' own unit is ps
set_cmd_units -time ns -capacitance fF

# Find the cells; a pattern that matches none fails
set cells [get_cells -quiet $::env(THROUGH_CELLS)]
if { [llength $cells] == 0 } {
  puts "Through: no cell matches $::env(THROUGH_CELLS)"
  exit 1
}
puts "Through: [llength $cells] cells match $::env(THROUGH_CELLS)"

# Report the whole design's worst slack too, to hold this session to the sign-off's timing
puts [format "Through: worst setup slack of the design %.4f ns" [worst_slack -max]]

# Write the worst paths through the cells, five in each path group, in full
report_checks -path_delay max -through $cells -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/setup_SS.rpt
set paths [find_timing_paths -path_delay max -through $cells -group_path_count 100000 -endpoint_path_count 1]
if { [llength $paths] == 0 } {
  puts "Through: no constrained path passes the cells"
  exit 1
}
set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] }]] 0 0]
puts [format "Through: %d endpoints behind the cells, worst setup slack %.4f ns" [llength $paths] $worst]
