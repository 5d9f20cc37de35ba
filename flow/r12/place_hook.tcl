# Spares and scan chains

# Place the cells once without pins first
# With the pin frame every pin stands already, and the flow then skips this placement.
if { [all_pins_placed] } {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(PROJECT_DIR)/flow/r12/spares.tcl
source $::env(PROJECT_DIR)/flow/r12/scan_stitch.tcl
