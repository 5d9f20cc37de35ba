# Wadmal-PSE synthesis

# Read the words of the command line
array set option {out build/synth lanes {} units 0 time {} sdc constraints/func.sdc files rtl/files.f threads 8}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value] || ![info exists option($key)]} {
        error "synth.tcl: unknown word '$word'"
    }
    set option($key) $value
}
set out $option(out)
file mkdir $out
puts "synth.tcl: [array get option]"

# Group the worst endpoints by register bus, worst first, for the RTL authors
proc write_groups {ends groups} {
    set order {}
    set source [open $ends]
    foreach line [split [read $source] \n] {
        if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> end slack start]} continue
        set key [regsub -all {\[\d+\]} [regsub {\$.*|/[A-Z]+$} $end ""] {[*]}]
        set from [regsub -all {\[\d+\]} [regsub {\$.*|/[A-Z]+$} $start ""] {[*]}]
        if {![info exists count($key)]} {
            lappend order $key
            set worst($key) $slack
            set first($key) $from
            set count($key) 0
        }
        incr count($key)
    }
    close $source
    set target [open $groups w]
    puts $target "slack\tendpoints\tgroup\tfrom"
    foreach key $order { puts $target "$worst($key)\t$count($key)\t$key\t$first($key)" }
    close $target
}

# Use the threads given, eight by default, the most that the team allows a run
set_thread_count $option(threads)

# Read the SS libraries: LVT logic first for the units, RVT for the instantiated clock gate and the port driver, SRAMs last
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach threshold {LVT RVT} {
    lappend libraries $kit/asap7sc7p5t_INVBUF_${threshold}_SS_nldm_220122.lib.gz
    lappend libraries $kit/asap7sc7p5t_SIMPLE_${threshold}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_AO_${threshold}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_OA_${threshold}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib
}
lappend libraries $kit/fakeram_256x128.lib $kit/fakeram7_256x256.lib $kit/fakeram7_256x32.lib
read_liberty $libraries

# Bar the platform's cells and the RVT flavour
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R}

# Bar the flops without a scan twin, so every flop maps to DFFHQN and can become SDFH later
set_dont_use {DFFHQx4* DFFLQx4*}

# Free the LVT clock gate for inferred gating only
set_dont_use -unless_named ICGx1_ASAP7_75t_L

# Time a given netlist under other constraints, then stop
if {$option(time) ne ""} {
    read_rtl -top wadmal_pse $option(time)
    link_design -as_written wadmal_pse
    read_sdc -read_dir /opt/signoff $option(sdc)
    report_worst_slack -max -as_given > $out/slack.txt
    report_checks -path_count 10 -as_given > $out/paths.txt
    report_checks -path_count 400 -format end -as_given > $out/ends.txt
    write_groups $out/ends.txt $out/groups.tsv
    puts "synth.tcl: timed $option(time) under $option(sdc) into $out"
    exit 0
}

# Keep registers as the RTL names them, so that the sign-off's RTL comparison pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Turn pipeline-register enables into clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Read the sources in the order of the file list
set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
    lappend sources $line
}
close $list
if {$option(lanes) ne ""} {
    read_rtl -top wadmal_pse -parameter LANES=$option(lanes) $sources
} else {
    read_rtl -top wadmal_pse $sources
}

# Keep each unit apart for the cell count
set units {
    point_input_port result_output_port apb_regs config_sync status_sync engine_control
    brick_loader neighbor_search normal_pipeline label_refine component_walk
    sram_256x128 sram_256x256 sram_256x32
}
if {$option(units)} {
    set modules [lmap source $sources { file rootname [file tail $source] }]
    set kept {}
    foreach unit $units {
        if {$unit in $modules} { lappend kept $unit }
    }
    set_keep_hierarchy $kept
}

# Build for the functional clock at SS
read_sdc -read_dir /opt/signoff $option(sdc)
synthesize -stages $out/stages

# Write the netlist and what the equivalence check needs
write_netlist $out/wadmal_pse.v
write_hints $out/hints
write_register_record $out/registers.tsv

# Report
report_results > $out/results.txt
report_self_check > $out/self_check.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_checks -path_count 400 -format end > $out/ends.txt

write_groups $out/ends.txt $out/groups.tsv

# Count cells by unit instance and by threshold flavour
array set count {}
array set flavour {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    incr count($unit)
    if {[regexp {_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> threshold]} {
        incr flavour($threshold)
    }
}
set counts [open $out/units.tsv w]
puts $counts "unit\tcells"
foreach unit [lsort [array names count]] { puts $counts "$unit\t$count($unit)" }
foreach threshold [lsort [array names flavour]] { puts $counts "vt_$threshold\t$flavour($threshold)" }
close $counts
puts "synth.tcl: netlist and reports in $out"
