# Timing repair behind the clock tree

# Read the constraints again, so that the port delays count from the tree's mean clock arrival
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

# Free scan_en, so that repair sees the paths of both modes
# The gates on scan_en hold the scan outputs at 0 in functional mode, which leaves their paths untimed.
unset_case_analysis [get_ports scan_en]

# Repair setup at the slow corner and hold at the fast one, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
