# Fronthaul stage placement

# Place each fronthaul stage as a column in the gap between two SRAM pairs and hold it
# there through global placement. The global placer diverges on a fence region beside
# fixed macros (GPL-0302 gives a negative target density, then GPL-0304), so the stage
# is fixed instead, and released once global placement is done.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

# Find the SRAM band and the gaps between the pairs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 6} {
  utl::error FLW 861 "expected 6 SRAMs, found [llength $srams]"
}
set band_bottom [lindex $srams 0 2]
set band_top [lindex $srams 0 3]

# Take the rows of the band that pass the middle of a gap
proc gap_rows {block centre bottom top} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} continue
    if {[$box xMin] > $centre || [$box xMax] < $centre} continue
    lappend rows [list [$box yMin] $row]
  }
  return [lsort -integer -index 0 $rows]
}

proc overlaps {x0 x1 taken} {
  foreach span $taken {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 1
    }
  }
  return 0
}

foreach stage {0 1} {
  set west [expr {[lindex $srams [expr {2 * $stage + 1}] 1] + $halo}]
  set east [expr {[lindex $srams [expr {2 * $stage + 2}] 0] - $halo}]
  set centre [expr {($west + $east) / 2}]
  set rows [gap_rows $block $centre $band_bottom $band_top]
  if {![llength $rows]} {
    utl::error FLW 862 "no row crosses the gap of u_fh_stage_$stage"
  }

  # Order the data flops by bit so that bit k stands level with the pins of bit k
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^u_fh_stage_${stage}\[./\]" $name]} continue
    set bit 1000
    regexp {\\?\[([0-9]+)\\?\]} $name -> bit
    lappend cells [list $bit $name]
  }
  set cells [lsort -integer -index 0 [lsort -index 1 $cells]]
  if {[llength $cells] < 257} {
    utl::error FLW 863 "u_fh_stage_$stage has [llength $cells] cells, fewer than its 257 flops"
  }

  # Note the fixed cells in each row of the gap
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $west || [$box xMin] > $east || [$box yMin] < $band_bottom || [$box yMax] > $band_top} continue
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Spread the cells over the band's rows, each as near the gap's centre as it fits
  set count [llength $cells]
  set index 0
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 1]]
    lassign [lindex $rows [expr {$index * [llength $rows] / $count}]] y row
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set row_west [expr {max($west, [[$row getBBox] xMin])}]
    set row_east [expr {min($east, [[$row getBBox] xMax])}]
    set width [[$inst getMaster] getWidth]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set start [expr {$origin + (($centre - $width / 2 - $origin) / $site) * $site}]
    set placed 0
    for {set step 0} {$step < 200 && !$placed} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < $row_west || $x + $width > $row_east || [overlaps $x [expr {$x + $width}] $spans]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 864 "no room for [lindex $cell 1] in row [expr {$y / double($dbu)}] um"
    }
    incr index
  }
  utl::info FLW 865 [format "Fixed %d cells of u_fh_stage_%d between x %.2f and %.2f um" \
    $count $stage [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
}
