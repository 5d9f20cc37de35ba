# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the ports by interface
set sides {
  left {s_axis_* apb_* clk rst_n pclk presetn}
  right {m_axis_*}
  bottom {scan_en test_mode scan_in* scan_out*}
}
set ports {left {} right {} bottom {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $edge
      }
    }
  }
  if { $side == "" } {
    utl::error FLW 9010 "Port $name has no side"
  }
  dict lappend ports $side $name
}

# Keep the east pins below the macro row, beside the logic that drives them
set macro_height 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_height [expr { max($macro_height, [[$inst getMaster] getHeight]) }]
  }
}
set band_top [expr { ([[$block getCoreArea] yMax] - $macro_height) / double($dbu) }]

set_io_pin_constraint -pin_names [dict get $ports left] -region left:*
set_io_pin_constraint -pin_names [dict get $ports right] -region right:0-[format %.3f $band_top]
set_io_pin_constraint -pin_names [dict get $ports bottom] -region bottom:*

dict for {side names} $ports {
  puts "Pins: [llength $names] on the $side edge"
}
