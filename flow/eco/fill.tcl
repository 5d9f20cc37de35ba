# Order ECO: fill the rows again

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_IN)

# Fill the gaps that the start left and those around the new cells
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_OUT)
