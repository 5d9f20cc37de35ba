# Timing repair behind the clock tree

# Read the constraints again, so that the port delays count from the tree's mean clock arrival
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

# Free scan_en, so that the scan paths get hold repair too
# Shift mode holds the test enable of every clock gate at 1, where the timer passes no clock, so only
# this mode sees the hold of the chains.
unset_case_analysis [get_ports scan_en]

# Repair setup at the slow corner and hold at the fast one, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
