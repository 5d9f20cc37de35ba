# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Sort the flops: plain ones get their scan twin, reset synchronizers stay
set plain_flops {}
set synchronizer_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match DFFHQNx* $name] } {
    lappend plain_flops $inst
  } elseif { [string match DFFASRHQN* $name] } {
    incr synchronizer_count
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
    utl::error FLW 9001 "[$inst getName]: $name has no scan twin in the swap"
  }
}

# Replace each plain flop by a scan flop of the same drive and flavour
# The database cannot swap to a master with more pins, so the flop is made anew under its own name.
set swapped {}
foreach inst $plain_flops {
  set name [$inst getName]
  set scan_name [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  dict incr swapped $scan_name
}

# Put the test enable of every clock gate on scan_en, so that shift reaches the gated flops
# Synthesis ties the test enable of the clock gates that it infers low; those ties are removed.
set clock_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend clock_gates $inst
  }
}
set gates 0
foreach inst $clock_gates {
  set enable [$inst findITerm SE]
  set old_net [$enable getNet]
  if { $old_net == $scan_enable } {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr gates
  if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
}

dict for {master count} $swapped {
  puts "Scan swap: $count x $master"
}
puts "Scan swap: [llength $plain_flops] flops swapped, $synchronizer_count reset synchronizer flops kept"
puts "Scan swap: $gates clock gates moved to scan_en"
