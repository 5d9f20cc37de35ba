# Timing repair behind the tree of release 1.5

# Free the kit's delay cells for hold repair
# The platform bars every *xp* cell, the delay buffers HB1xp67 to HB4xp67 among them, so hold repair
# strung RVT BUFx2 buffers, 3,480 of them in the first layouts of release 1.5.
unset_dont_use [get_lib_cells */HB*xp67*]

source $::env(PROJECT_DIR)/flow/r12/cts_repair.tcl
