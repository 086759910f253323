# SRAM band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
utl::info FLW 811 [format "Core %.2f x %.2f um" $core_width [expr {$core_top - [$core yMin] / double($dbu)}]]

# Find the six hop-buffer SRAMs, cell 0 first
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend sram_names [$inst getName]
  }
}
set sram_names [lsort -dictionary $sram_names]
if {[llength $sram_names] != 6} {
  utl::error FLW 812 "expected 6 fakeram_256x128 instances, found [llength $sram_names]"
}
set sram_master [[$block findInst [lindex $sram_names 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Put the band as high as the core allows with every SRAM pin on an M4 track
set m4_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0]
lassign $m4_tracks track_origin - track_step
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    break
  }
}
set tracks [expr {([$core yMax] - [$sram_master getHeight] + $pin_offset - $track_origin) / $track_step}]
set band_bottom [expr {($track_origin + $tracks * $track_step - $pin_offset) / double($dbu)}]

# Place three mirrored pairs along the north edge, centred at 1/6, 1/2 and 5/6 of the
# core width. Every SRAM pin is on its west edge, so the pair's west macro is mirrored
# (MY) and both face their pins into the channel between them.
set channel $::env(SRAM_CHANNEL)
foreach pair {0 1 2} {
  set centre [expr {$core_left + $core_width * (2 * $pair + 1) / 6.0}]
  set west [lindex $sram_names [expr {2 * $pair}]]
  set east [lindex $sram_names [expr {2 * $pair + 1}]]
  place_macro -macro_name $west -orientation MY \
    -location [list [expr {$centre - $channel / 2.0 - $sram_width}] $band_bottom]
  place_macro -macro_name $east -orientation R0 \
    -location [list [expr {$centre + $channel / 2.0}] $band_bottom]
}

# Fix the SRAMs and keep cells out of a halo around each
set halo $::env(SRAM_HALO)
foreach name $sram_names {
  set sram [$block findInst $name]
  $sram setPlacementStatus FIRM
  set box [$sram getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]
  utl::info FLW 813 [format "%s at (%.3f, %.3f) %s" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$sram getOrient]]
}
