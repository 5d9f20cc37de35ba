# HOLD control: route the nets whose pins moved

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Route with the platform's adjustments, below the upper signal layers
# The nets that change are short and local, so their guides are kept to M2-M5 (clocks M4-M5): M6
# and M7, like the grid above them, then change only where a changed net's old wire lay. The
# detailed router gets the flow's top layer back, since a lower one would route again every net
# that reaches above it.
source $::env(FASTROUTE_TCL)
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$top_layer
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer

# Take the global routes of the layout as it stands
global_route -start_incremental

# Drop the wires of every net whose pins changed or moved
set names {}
foreach file [split $::env(ECO_NETS) " "] {
  set source [open $file]
  foreach name [split [read $source] \n] {
    if { $name ne "" } {
      dict set names $name 1
    }
  }
  close $source
}
set dropped 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "route.tcl: no net $name"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "ECO: [dict size $names] nets to route, $dropped of them had wires"

# Route them globally, then in detail with the flow's settings
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(ECO_OUT)
