# Slack of the instantiated clock gates' enables

# Read the words of the command line
array set option {netlist build/synth/wadmal_pse.v sdc constraints/func.sdc out build/r15/gate_enables.txt}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value] || ![info exists option($key)]} {
        error "gate_enables.tcl: unknown word '$word'"
    }
    set option($key) $value
}
set_thread_count 4

# Read the SS libraries as synth.tcl does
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

read_rtl -top wadmal_pse $option(netlist)
link_design -as_written wadmal_pse
read_sdc -read_dir /opt/signoff $option(sdc)

# Time the enable of every gate that the RTL instantiates (the RVT cell), by ideal clocks
set pins {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "ICGx1_ASAP7_75t_R"} {
        lappend pins [get_full_name $cell]/ENA
    }
}
if {[llength $pins] == 0} {
    error "gate_enables.tcl: no instantiated clock gate in $option(netlist)"
}
report_checks -to [get_pins $pins] -path_count [llength $pins] -format end -as_given > $option(out)
puts "gate_enables.tcl: [llength $pins] gate enables timed into $option(out)"
