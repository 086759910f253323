# Pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set centre [expr {$die_width / 2.0}]

proc ports_matching {block args} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 821 "no port matches $args"
  }
  return $names
}

# Find the SRAM band and the middle channel from the placed SRAMs
set band_bottom Inf
set band_top -Inf
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set band_bottom [expr {min($band_bottom, [$box yMin] / double($dbu))}]
    set band_top [expr {max($band_top, [$box yMax] / double($dbu))}]
    lappend sram_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set sram_boxes [lsort -real -index 0 $sram_boxes]
set channel_west [lindex $sram_boxes 2 1]
set channel_east [lindex $sram_boxes 3 0]

# Tone input on the north edge above the middle channel
set_io_pin_constraint -region top:$channel_west-$channel_east \
  -pin_names [ports_matching $block tone_*]

# Fronthaul bus on the west and east edges within the SRAM band
set_io_pin_constraint -region left:$band_bottom-$band_top \
  -pin_names [ports_matching $block fh_in_*]
set_io_pin_constraint -region right:$band_bottom-$band_top \
  -pin_names [ports_matching $block fh_out_*]

# South edge from west to east: APB, scan inputs, core clock and reset, scan outputs, reports
set_io_pin_constraint -region bottom:[expr {0.04 * $die_width}]-[expr {0.30 * $die_width}] \
  -pin_names [ports_matching $block apb_* pclk presetn]
set_io_pin_constraint -region bottom:[expr {0.30 * $die_width}]-[expr {0.46 * $die_width}] \
  -pin_names [ports_matching $block scan_en scan_in*]
set_io_pin_constraint -region bottom:[expr {$centre - 3}]-[expr {$centre + 3}] \
  -pin_names [ports_matching $block clk rst_n]
set_io_pin_constraint -region bottom:[expr {0.54 * $die_width}]-[expr {0.66 * $die_width}] \
  -pin_names [ports_matching $block scan_out*]
set_io_pin_constraint -region bottom:[expr {0.66 * $die_width}]-[expr {0.96 * $die_width}] \
  -pin_names [ports_matching $block report_*]
