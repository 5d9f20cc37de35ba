# Scan chains by clock leaf and location

set block [ord::get_db_block]
set clk_chains 16
set scan_enable [[$block findBTerm scan_en] getNet]

# Follow a pin back through buffers, inverters and clock gates to the port or cell that drives it
proc driver_of { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set output [$net getFirstOutput]
    if { $output == "NULL" } {
      return {}
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return [list inst $inst]
    }
  }
}

# Sort the flops by the clock port that drives them, the reset synchronizers too
set domains {clk {} pclk {}}
set domain_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(SDFH|DFFASRHQN)} $master] } {
    continue
  }
  lassign [driver_of [$inst findITerm CLK]] kind source
  if { $kind != "port" || ![dict exists $domains $source] } {
    utl::error FLW 9020 "[$inst getName]: clock not traced to clk or pclk"
  }
  dict set domain_of $inst $source
  if { [string match SDFH* $master] } {
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $inst $x $y]
  }
}

# Tell whether a flop takes data from the other clock within three cells of its D pin
# This marks every synchronizer's first stage, and the handshake's data registers with them.
proc crosses { flop domain_of } {
  set domain [dict get $domain_of $flop]
  set pins [list [$flop findITerm D]]
  for { set level 0 } { $level < 3 } { incr level } {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if { $net == "NULL" } {
        continue
      }
      set output [$net getFirstOutput]
      if { $output == "NULL" || [[[$output getInst] getMaster] isBlock] } {
        continue
      }
      set inst [$output getInst]
      if { [dict exists $domain_of $inst] } {
        if { [dict get $domain_of $inst] != $domain } {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend next $iterm
        }
      }
    }
    set pins $next
  }
  return 0
}

# Order a strip of leaves up its west half and down its east half, so both ends lie at the bottom
# The flops of one leaf stay together, so that a shift between them sees no skew. Spare flops close
# the chain: the equivalence check leaves a spare undecided where its output reaches a working
# flop's scan input. No chain ends on a flop that crosses from the other clock: the last other flop
# takes its place.
proc strip_order { leaves domain_of } {
  set by_x [lsort -real -index 1 $leaves]
  set half [expr { [llength $by_x] / 2 }]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  set chain {}
  set spares {}
  foreach leaf [concat $up $down] {
    foreach record [lsort -integer -index 2 [lindex $leaf 3]] {
      if { [string match spare_* [[lindex $record 0] getName]] } {
        lappend spares $record
      } else {
        lappend chain $record
      }
    }
  }
  set chain [concat $chain $spares]
  for { set i [expr { [llength $chain] - 1 }] } { $i >= 0 } { incr i -1 } {
    if { ![crosses [lindex $chain $i 0] $domain_of] } {
      return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
    puts "Scan chains: [[lindex $chain $i 0] getName] crosses clocks, kept off the chain end"
  }
  utl::error FLW 9021 "A chain of flops that all cross clocks"
}

# Group flops by the net on their clock pin, each group with its centre
# A net with more flops than one leaf of the tree takes is cut into squares of the tree's cluster
# span, which the tree builder's leaves roughly follow.
proc leaves_of { flops } {
  set nets {}
  foreach record $flops {
    set net [[[lindex $record 0] findITerm CLK] getNet]
    dict lappend nets [$net getName] $record
  }
  set span [expr { $::env(SCAN_LEAF_SPAN) * 1000 }]
  set groups {}
  dict for {name members} $nets {
    if { [llength $members] <= $::env(SCAN_LEAF_SIZE) } {
      dict set groups $name $members
      continue
    }
    foreach record $members {
      set square [expr { int([lindex $record 1] / $span) }],[expr { int([lindex $record 2] / $span) }]
      dict lappend groups "$name $square" $record
    }
  }
  set leaves {}
  dict for {name members} $groups {
    set x 0.0
    set y 0.0
    foreach record $members {
      set x [expr { $x + [lindex $record 1] }]
      set y [expr { $y + [lindex $record 2] }]
    }
    set count [llength $members]
    lappend leaves [list $name [expr { $x / $count }] [expr { $y / $count }] $members]
  }
  return $leaves
}

# Replace the driver of an output port by a new net, and sweep the cells that fed only it
proc free_output { bterm } {
  set block [ord::get_db_block]
  set old_net [$bterm getNet]
  $bterm disconnect
  set nets [list $old_net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if { $loads > 0 } {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  set net [odb::dbNet_create $block [$bterm getName]]
  $bterm connect $net
  return $net
}

# Thread one chain from its scan input through every flop to a gate and a buffer on its scan output
# The gate holds scan_out low while scan_en is low. SDFH has only QN, so data inverts at each flop.
# The buffer is the port's own, since the flow buffers no output that case analysis holds constant,
# and it is dont_touch, since the timing-driven global placement removes buffers.
proc stitch { chain index scan_enable } {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach record $chain {
    set flop [lindex $record 0]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  set flavour [regsub {.*_ASAP7_75t_} [[$flop getMaster] getName] {}]
  set gate [odb::dbInst_create $block \
    [[ord::get_db] findMaster AND2x2_ASAP7_75t_$flavour] "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[$flop getLocation]
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block \
    [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect [free_output [$block findBTerm "scan_out\[$index\]"]]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "Scan chains: chain $index has [llength $chain] flops"
}

# Cut the clk leaves, west to east, into strips of equal flop count, one chain each
# A leaf that straddles two strips is split between them.
set flops {}
foreach leaf [lsort -real -index 1 [leaves_of [dict get $domains clk]]] {
  set flops [concat $flops [lindex $leaf 3]]
}
set count [llength $flops]
set start 0
for { set index 0 } { $index < $clk_chains } { incr index } {
  set length [expr { $count / $clk_chains + ($index < $count % $clk_chains ? 1 : 0) }]
  set strip [lrange $flops $start [expr { $start + $length - 1 }]]
  stitch [strip_order [leaves_of $strip] $domain_of] $index $scan_enable
  incr start $length
}
puts "Scan chains: [llength [leaves_of [dict get $domains clk]]] clk leaves"

# Put every pclk flop on the last chain
stitch [strip_order [leaves_of [dict get $domains pclk]] $domain_of] $clk_chains $scan_enable

# Buffer one level of a high-fanout net: cluster the loads by place, one buffer for each cluster
proc buffer_level { net loads master fanout level } {
  set block [ord::get_db_block]
  set groups [expr { ([llength $loads] + $fanout - 1) / $fanout }]
  set columns [expr { int(ceil(sqrt($groups))) }]
  set column_size [expr { ([llength $loads] + $columns - 1) / $columns }]
  set by_x [lsort -integer -index 1 $loads]
  set inputs {}
  for { set c 0 } { $c < [llength $by_x] } { incr c $column_size } {
    set column [lsort -integer -index 2 [lrange $by_x $c [expr { $c + $column_size - 1 }]]]
    for { set g 0 } { $g < [llength $column] } { incr g $fanout } {
      set cluster [lrange $column $g [expr { $g + $fanout - 1 }]]
      set name "[$net getName]_tree_${level}_[llength $inputs]"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_branch"]
      set x 0
      set y 0
      foreach load $cluster {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $branch
        set x [expr { $x + [lindex $load 1] }]
        set y [expr { $y + [lindex $load 2] }]
      }
      set x [expr { $x / [llength $cluster] }]
      set y [expr { $y / [llength $cluster] }]
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [list [$buffer findITerm A] $x $y]
    }
  }
  return $inputs
}

# Give scan_en a buffer tree over all its loads
set flavour [regsub {.*_ASAP7_75t_} [[[lindex [dict get $domains clk] 0 0] getMaster] getName] {}]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
}
set fanout 24
set level 0
puts "Scan enable: [llength $loads] loads"
set tree {}
while { [llength $loads] > $fanout } {
  set loads [buffer_level $scan_enable $loads $buffer $fanout $level]
  puts "Scan enable: level $level has [llength $loads] buffers"
  foreach load $loads {
    lappend tree [[lindex $load 0] getInst]
  }
  incr level
}

# Keep the tree through the timing-driven placement, which removes every buffer that is not dont_touch
foreach inst $tree {
  $inst setDoNotTouch 1
}

# Connect the supplies of the new cells
global_connect
