# Scan enable tree before repair

# Free the scan_en buffers for sizing
# The scan stitch marks them dont_touch to keep them through the timing-driven global placement.
set tree [get_cells -quiet scan_en_tree_*]
if { [llength $tree] == 0 } {
  utl::error FLW 9030 "No scan_en tree buffers to free"
}
unset_dont_touch $tree
puts "Scan enable: [llength $tree] tree buffers freed for sizing"
