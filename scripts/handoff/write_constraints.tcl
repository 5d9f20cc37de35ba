# Hand-off constraints of one mode

set mode $::env(HANDOFF_MODE)
set layout $::env(HANDOFF_LAYOUT)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work

# Read both corners, so that each reference pin lies at the mean arrival of both
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $layout/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $layout/6_final.spef

# Find the test enables of the clock gates
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
puts "Constraints: $mode, [llength $enables] clock gates"
if { $mode eq "shift" && [llength $enables] == 0 } {
  error "Constraints: no clock gate in $layout"
}

# Open the gates for the timer while the reference pins are chosen
# With SE held at 1 the timer passes no rising edge through a gate, and the mean arrival would then
# leave out the registers behind the gates.
if { $mode eq "shift" } {
  set_case_analysis 0 $enables
}

# Load the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if { $mode eq "shift" } {
  unset_case_analysis $enables
}
foreach clock {clk pclk} {
  set reference [set ${clock}_arrival]
  if { [lsearch -exact $reference -reference_pin] < 0 } {
    error "Constraints: $mode gives $clock no reference pin ($reference)"
  }
  puts "Constraints: $mode $clock counts from [get_full_name [lindex $reference end]]"
}

# Write them as loaded, with the driver named by its cell alone
# The writer ties the driver to the slow library, which a session of the fast corner does not hold.
write_sdc $work/$mode.written.sdc
set written [open $work/$mode.written.sdc]
set lines [split [read $written] "\n"]
close $written
set text "# Wadmal-PSE hand-off constraints, $mode mode\n"
append text "# Written from [file tail $::env(HANDOFF_SDC)] as loaded on the routed layout; manifest.txt names the layout.\n"
foreach line $lines {
  if { [regexp {^# (generated-by|libraries):} $line] } continue
  if { [string match "set_driving_cell *" $line] } {
    regsub { -library \S+} $line "" line
  }
  append text "$line\n"
}

# Hold the clock gates open by their functional side in shift
if { $mode eq "shift" } {
  append text "\n# Clock gates\n"
  append text "# Hold the test enable of every clock gate at 0 in place of the 1 that scan_en gives it. OpenSTA\n"
  append text "# passes no rising edge through an ICG whose SE is held at 1, so it would leave every register\n"
  append text "# behind the gates untimed. With SE at 0 the clock passes each gate as in func, and the gates'\n"
  append text "# enable checks are timed as well.\n"
  foreach pin [lsort [lmap pin $enables { get_full_name $pin }]] {
    append text "set_case_analysis 0 \[get_pins {$pin}\]\n"
  }
}
set output [open $handoff/$mode.sdc w]
puts -nonewline $output $text
close $output
puts "Constraints: wrote $handoff/$mode.sdc"
