# Pin frame of release 1.1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set def_file $::env(PIN_FRAME_DEF)
puts "Pin frame: reading the pins of $def_file"

# Read the PINS section of the routed DEF as one list of words
set source [open $def_file]
set def_units ""
set words {}
set in_pins 0
while { [gets $source line] >= 0 } {
  if { !$in_pins } {
    if { [regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units] } {
      continue
    }
    if { [regexp {^\s*PINS\s+(\d+)} $line -> declared] } {
      set in_pins 1
    }
    continue
  }
  if { [regexp {^\s*END\s+PINS} $line] } {
    set in_pins 2
    break
  }
  lappend words {*}[regexp -all -inline {\S+} [regsub -all {([();])} $line { \1 }]]
}
close $source
if { $in_pins != 2 || $def_units eq "" } {
  utl::error FLW 9101 "Pin frame: $def_file has no complete PINS section or no UNITS"
}
if { $dbu % $def_units != 0 } {
  utl::error FLW 9102 "Pin frame: DEF units $def_units do not divide the database's $dbu"
}
set scale [expr { $dbu / $def_units }]

# Map a point of a pin shape through the pin's orientation
proc orient_point { orient x y } {
  switch $orient {
    N { return [list $x $y] }
    S { return [list [expr { -$x }] [expr { -$y }]] }
    W { return [list [expr { -$y }] $x] }
    E { return [list $y [expr { -$x }]] }
    FN { return [list [expr { -$x }] $y] }
    FS { return [list $x [expr { -$y }]] }
    FW { return [list [expr { -$y }] [expr { -$x }]] }
    FE { return [list $y $x] }
  }
  utl::error FLW 9103 "Pin frame: unknown orientation $orient"
}

# Split the words into pins, each port with its shapes and placement
# A pin without PORT statements is read as one port. Any other statement, such as POLYGON or
# VIA, is a shape that the frame cannot reproduce.
set pins {}
set statement {}
foreach word $words {
  if { $word ne ";" } {
    lappend statement $word
    continue
  }
  if { [lindex $statement 0] ne "-" } {
    utl::error FLW 9104 "Pin frame: cannot read the pin statement '[lrange $statement 0 6] ...'"
  }
  set name [lindex $statement 1]
  set pin [dict create net "" direction "" use SIGNAL special 0 ports {}]
  set port [dict create shapes {} status "" point {} orient ""]
  set open_port 0
  set i 2
  while { $i < [llength $statement] } {
    set key [lindex $statement $i]
    if { $key ne "+" } {
      utl::error FLW 9105 "Pin frame: $name: unexpected '$key' in its statement"
    }
    set key [lindex $statement [incr i]]
    incr i
    switch $key {
      NET { dict set pin net [lindex $statement $i]; incr i }
      SPECIAL { dict set pin special 1 }
      DIRECTION { dict set pin direction [lindex $statement $i]; incr i }
      USE { dict set pin use [lindex $statement $i]; incr i }
      PORT {
        if { $open_port } {
          dict lappend pin ports $port
        }
        set port [dict create shapes {} status "" point {} orient ""]
        set open_port 1
      }
      LAYER {
        lassign [lrange $statement $i [expr { $i + 8 }]] layer open1 x1 y1 close1 open2 x2 y2 close2
        if { "$open1$close1$open2$close2" ne "()()" } {
          utl::error FLW 9106 "Pin frame: $name: a LAYER shape with options that the frame cannot reproduce"
        }
        dict lappend port shapes [list $layer $x1 $y1 $x2 $y2]
        set open_port 1
        incr i 9
      }
      PLACED - FIXED - COVER {
        lassign [lrange $statement $i [expr { $i + 4 }]] open x y close orient
        dict set port status $key
        dict set port point [list $x $y]
        dict set port orient $orient
        set open_port 1
        incr i 5
      }
      default {
        utl::error FLW 9107 "Pin frame: $name has a $key statement, a shape that the frame cannot reproduce"
      }
    }
  }
  if { $open_port } {
    dict lappend pin ports $port
  }
  dict set pins $name $pin
  set statement {}
}
if { [dict size $pins] != $declared } {
  utl::error FLW 9108 "Pin frame: read [dict size $pins] pins where the DEF declares $declared"
}

# Match the signal pins of the DEF and the block's ports both ways
set signal_pins {}
dict for {name pin} $pins {
  if { [dict get $pin use] ni {POWER GROUND} } {
    dict set signal_pins $name $pin
  }
}
set missing_in_def {}
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr ports
  if { ![dict exists $signal_pins [$bterm getName]] } {
    lappend missing_in_def [$bterm getName]
  }
}
set missing_in_block {}
dict for {name pin} $signal_pins {
  if { [$block findBTerm $name] eq "NULL" } {
    lappend missing_in_block $name
  }
}
if { [llength $missing_in_def] > 0 } {
  utl::error FLW 9109 "Pin frame: the DEF lacks [llength $missing_in_def] of the ports: [lrange $missing_in_def 0 9]"
}
if { [llength $missing_in_block] > 0 } {
  utl::error FLW 9110 "Pin frame: the block lacks [llength $missing_in_block] of the DEF's pins:\
    [lrange $missing_in_block 0 9]"
}

# Work out each port's rectangles in database units and check them against the die
set die [$block getDieArea]
set frame {}
set other_nets 0
dict for {name pin} $signal_pins {
  set bterm [$block findBTerm $name]
  if { [dict get $pin direction] ne [$bterm getIoType] } {
    utl::error FLW 9111 "Pin frame: $name is [$bterm getIoType] in the block and [dict get $pin direction] in the DEF"
  }
  if { [$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne [dict get $pin net] } {
    incr other_nets
  }
  set boxes {}
  foreach port [dict get $pin ports] {
    if { [dict get $port status] ni {PLACED FIXED} || [llength [dict get $port shapes]] == 0 } {
      utl::error FLW 9112 "Pin frame: $name has a port without shapes or placement"
    }
    lassign [dict get $port point] px py
    set rects {}
    foreach shape [dict get $port shapes] {
      lassign $shape layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      if { $layer eq "NULL" } {
        utl::error FLW 9113 "Pin frame: $name is on $layer_name, which the technology lacks"
      }
      lassign [orient_point [dict get $port orient] $x1 $y1] ax ay
      lassign [orient_point [dict get $port orient] $x2 $y2] bx by
      set rect [list $layer_name \
        [expr { ($px + min($ax, $bx)) * $scale }] [expr { ($py + min($ay, $by)) * $scale }] \
        [expr { ($px + max($ax, $bx)) * $scale }] [expr { ($py + max($ay, $by)) * $scale }]]
      lassign $rect -> xl yl xh yh
      if { $xl < [$die xMin] || $yl < [$die yMin] || $xh > [$die xMax] || $yh > [$die yMax] } {
        utl::error FLW 9114 "Pin frame: $name lies outside the die"
      }
      lappend rects $rect
    }
    lappend boxes $rects
  }
  dict set frame $name $boxes
}

# Replace any pin the ports have, then make one fixed pin for each port of the DEF
# The database calls fixed FIRM, and DEF writes it as FIXED.
set shapes 0
dict for {name boxes} $frame {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach rects $boxes {
    set bpin [odb::dbBPin_create $bterm]
    foreach rect $rects {
      lassign $rect layer_name xl yl xh yh
      odb::dbBox_create $bpin [$tech findLayer $layer_name] $xl $yl $xh $yh
      incr shapes
    }
    $bpin setPlacementStatus FIRM
  }
}

# Read the pins back and hold each one to the DEF
set differ 0
dict for {name boxes} $frame {
  set made {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    set rects {}
    foreach box [$bpin getBoxes] {
      lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend made [lsort $rects]
  }
  if { [lsort $made] ne [lsort [lmap rects $boxes { lsort $rects }]] } {
    puts "Pin frame: $name reads back as $made"
    incr differ
  }
}
if { $differ > 0 } {
  utl::error FLW 9115 "Pin frame: $differ pins differ from the DEF once made"
}

# Report the frame
set layers {}
dict for {name boxes} $frame {
  foreach rects $boxes {
    foreach rect $rects {
      dict incr layers [lindex $rect 0]
    }
  }
}
puts "Pin frame: $ports ports placed fixed with $shapes shapes ([join [lmap {layer count} $layers { list $count on $layer }] {, }])"
puts "Pin frame: [expr { [dict size $pins] - [dict size $signal_pins] }] supply pins of the DEF left to the power grid"
if { $other_nets > 0 } {
  puts "Pin frame: $other_nets ports are on a net named otherwise than in the DEF"
}
