# Hold repair and power recovery on the routed layout

source $::env(PROJECT_DIR)/flow/route_hold.tcl
source $::env(PROJECT_DIR)/flow/r12/recover_power.tcl
