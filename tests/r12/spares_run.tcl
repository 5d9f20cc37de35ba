# Spare cells test

read_db $::env(R12_TEST_DB)
source $::env(PROJECT_DIR)/flow/r12/spares.tcl

# Note where each spare stands, legalize the rest and check that no spare moved
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
detailed_placement
check_placement -verbose
set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if { $place ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] } {
    puts "Spares test: $name moved from $place"
    incr moved
  }
}
if { $moved > 0 } {
  error "Spares test: $moved spares moved in detailed placement"
}
puts "Spares test: [dict size $places] spares kept their places through detailed placement and check_placement"
write_def $::env(R12_TEST_OUT)
puts "Spares test: wrote $::env(R12_TEST_OUT)"
