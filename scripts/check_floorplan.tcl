# Floorplan and scan check

# Targets of the specification
set target_utilization 48.0
set target_aspect 2.0
set target_channel 22.0
set target_chains 16
set target_top_layer M7
set target_supply_layer M9

set passed 0
set failed 0

proc check {name condition detail} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# Read the flow's settings, with the stage files that the configuration includes
proc read_settings {path} {
  global settings
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*include\s+(\S+)} $line -> included]} {
      read_settings [file join [file dirname $path] [file tail $included]]
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
}
set settings {}
read_settings $::env(FLOW_CONFIG)
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}
puts "Settings from $::env(FLOW_CONFIG)"

# Measure the synthesized area, cells and SRAMs
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]
set dbu [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
odb::dbDatabase_destroy $synth_db
puts "Synthesized cells and SRAMs: [format %.1f $synth_area] um2 from $::env(SYNTH_ODB)"

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "Placed design from $::env(PLACED_ODB)"

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Check the settings against the targets
set utilization_setting [setting CORE_UTILIZATION]
check "utilization setting" \
  {$utilization_setting eq "" && [setting CORE_AREA] ne "" || $utilization_setting ne "" && [near $utilization_setting $target_utilization 0.01]} \
  "CORE_UTILIZATION '$utilization_setting', CORE_AREA '[setting CORE_AREA]'"
check "top routing layer" {[setting MAX_ROUTING_LAYER] eq $target_top_layer} \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target $target_top_layer"
set bottom_layer [$tech findLayer [setting MIN_ROUTING_LAYER]]
set top_layer [$tech findLayer $target_top_layer]
check "bottom routing layer" \
  {$bottom_layer ne "NULL" && [$bottom_layer getRoutingLevel] >= 1 && [$bottom_layer getRoutingLevel] <= [$top_layer getRoutingLevel]} \
  "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER]"
check "scan chain setting" {[setting SCAN_CHAINS] == $target_chains} "SCAN_CHAINS [setting SCAN_CHAINS]"
check "SRAM channel setting" {[near [setting SRAM_CHANNEL] $target_channel 2.0]} "SRAM_CHANNEL [setting SRAM_CHANNEL] um"

# Check the outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set start_utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
check "starting utilization" {[near $start_utilization $target_utilization 1.0]} \
  [format "%.2f%% of a %.2f x %.2f um core, target %.0f%%" $start_utilization $core_width $core_height $target_utilization]
check "aspect" {[near [expr {$core_width / $core_height}] $target_aspect 0.1]} \
  [format "width / height %.3f, target %.1f" [expr {$core_width / $core_height}] $target_aspect]

# Check the SRAM band: three mirrored pairs on the north edge facing their channels
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getName] [$inst getPlacementStatus]]
  }
}
set srams [lsort -real -index 0 $srams]
check "SRAM count" {[llength $srams] == 6} "[llength $srams] macros"
set core_left [um [$core xMin]]
set core_top [um [$core yMax]]
foreach pair {0 1 2} {
  lassign [lindex $srams [expr {2 * $pair}]] west_x0 - west_x1 west_y1 west_orient west_name
  lassign [lindex $srams [expr {2 * $pair + 1}]] east_x0 - east_x1 east_y1 east_orient east_name
  check "pair $pair orientation" {$west_orient eq "MY" && $east_orient eq "R0"} \
    "$west_name $west_orient, $east_name $east_orient (pins face the channel when MY and R0)"
  set channel [expr {$east_x0 - $west_x1}]
  check "pair $pair channel" {[near $channel $target_channel 2.0]} [format "%.2f um" $channel]
  set centre [expr {($west_x1 + $east_x0) / 2.0}]
  set wanted [expr {$core_left + $core_width * (2 * $pair + 1) / 6.0}]
  check "pair $pair centre" {[near $centre $wanted 2.0]} [format "%.2f um, target %.2f um" $centre $wanted]
  check "pair $pair north edge" {[near $west_y1 $core_top 0.5] && [near $east_y1 $core_top 0.5]} \
    [format "tops %.3f and %.3f um, core top %.3f um" $west_y1 $east_y1 $core_top]
}

# Check the macros are legal: fixed, inside the core, apart, pins on M4 tracks
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
foreach sram $srams {
  lassign $sram x0 y0 x1 y1 orient name status
  check "$name placement" \
    {$status in {FIRM LOCKED COVER} && $x0 >= $core_left - 1e-6 && $x1 <= [um [$core xMax]] + 1e-6 && $y0 >= [um [$core yMin]] - 1e-6 && $y1 <= $core_top + 1e-6} \
    [format "%s at (%.3f, %.3f) to (%.3f, %.3f)" $status $x0 $y0 $x1 $y1]
  set inst [$block findInst $name]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[lsearch -integer -sorted $m4_tracks [expr {([$box yMin] + [$box yMax]) / 2}]] < 0} {
      incr off_track
    }
  }
  check "$name pin tracks" {$off_track == 0} "$off_track signal pins off the M4 tracks"
}
set overlaps 0
for {set i 0} {$i < [llength $srams]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
    lassign [lindex $srams $i] ax0 ay0 ax1 ay1
    lassign [lindex $srams $j] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      incr overlaps
    }
  }
}
check "SRAM overlaps" {$overlaps == 0} "$overlaps overlapping pairs"

# Check the keep-outs. Cells are not legalized after global placement, so there the
# placement blockage around each SRAM is checked in place of the cells.
set halo [setting SRAM_HALO]
if {[string match *3_3_place_gp* $::env(PLACED_ODB)]} {
  set covered 0
  foreach sram $srams {
    lassign $sram sx0 sy0 sx1 sy1
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[um [$box xMin]] <= $sx0 - $halo + 0.001 && [um [$box yMin]] <= $sy0 - $halo + 0.001 &&
          [um [$box xMax]] >= $sx1 + $halo - 0.001 && [um [$box yMax]] >= $sy1 + $halo - 0.001} {
        incr covered
        break
      }
    }
  }
  check "keep-outs" {$covered == [llength $srams]} "$covered of [llength $srams] SRAMs inside a placement blockage with a $halo um halo"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach sram $srams {
      lassign $sram sx0 sy0 sx1 sy1
      if {$x0 < $sx1 + $halo && $sx0 - $halo < $x1 && $y0 < $sy1 + $halo && $sy0 - $halo < $y1} {
        incr intruders
        if {$intruders <= 5} {
          puts "  [$inst getName] lies in the keep-out of [lindex $sram 5]"
        }
        break
      }
    }
  }
  check "keep-outs" {$intruders == 0} "$intruders cells within $halo um of an SRAM"
}

# Check that each fronthaul stage sits in its gap between two pairs
set band_bottom [lindex [lindex $srams 0] 1]
foreach stage {0 1} {
  set gap_west [lindex [lindex $srams [expr {2 * $stage + 1}]] 2]
  set gap_east [lindex [lindex $srams [expr {2 * $stage + 2}]] 0]
  set members 0
  set outside 0
  foreach inst [$block getInsts] {
    if {![regexp "^u_fh_stage_${stage}\[./\]" [$inst getName]]} continue
    incr members
    set box [$inst getBBox]
    if {[um [$box xMin]] < $gap_west || [um [$box xMax]] > $gap_east || [um [$box yMin]] < $band_bottom - $halo} {
      incr outside
    }
  }
  check "u_fh_stage_$stage region" {$members >= 257 && $outside == 0} \
    [format "%d cells, %d outside the gap %.2f to %.2f um" $members $outside $gap_west $gap_east]
}

# Check pin sides and layers
set die [$block getDieArea]
set die_width [um [$die dx]]
set channel_west [lindex [lindex $srams 2] 2]
set channel_east [lindex [lindex $srams 3] 0]
set band_top [lindex [lindex $srams 0] 3]
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set wrong 0
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target_supply_layer} {
          incr wrong
        }
      }
    }
    check "$name pins" {[llength $pins] > 0 && $wrong == 0} "[llength $pins] pins, $wrong off $target_supply_layer"
    continue
  }
  incr signal_pins
  if {[llength $pins] != 1} {
    incr misplaced
    puts "  $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } else {
    set side east
  }
  if {[string match tone_* $name]} {
    set ok [expr {$side eq "north" && $x >= $channel_west && $x <= $channel_east}]
  } elseif {[string match fh_in_* $name]} {
    set ok [expr {$side eq "west" && $y >= $band_bottom && $y <= $band_top}]
  } elseif {[string match fh_out_* $name]} {
    set ok [expr {$side eq "east" && $y >= $band_bottom && $y <= $band_top}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$side eq "south" && abs($x - $die_width / 2.0) <= 0.05 * $die_width}]
  } else {
    set ok [expr {$side eq "south"}]
  }
  set direction [expr {$side in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  if {[$layer getDirection] ne $direction || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    set ok 0
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 10} {
      puts [format "  %s on the %s edge at (%.2f, %.2f) on %s" $name $side $x $y [$layer getName]]
    }
  }
}
check "pin sides and layers" {$misplaced == 0} "$misplaced of $signal_pins signal pins misplaced"

# Check that no signal wire uses a layer above the top routing layer
set high_wires 0
set wire_layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Decode the wire: a path, junction or via names the layer that the wire goes on with
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op ni $wire_layer_ops} continue
    if {[[$decoder getLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      incr high_wires
      break
    }
  }
}
check "signal layers" {$high_wires == 0} "$high_wires signal nets above $target_top_layer"

# Follow a clock pin to its port through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Find the scan inputs and scan_out ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$inst getName]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Trace each chain from scan_in to scan_out
set chained {}
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chain_count
  set wanted_clock [expr {$chain == $target_chains - 1 ? "pclk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set broken ""
  set previous ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan loads after [expr {$previous eq {} ? {scan_in} : $previous}]"
      break
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} break
    if {[string match scan_out* $load] || [dict exists $chained $load]} {
      set broken "reaches $load"
      break
    }
    dict set chained $load $chain
    set flop [$block findInst $load]
    dict set clocks [clock_port [$flop findITerm CLK]] 1
    set previous $load
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  check "chain $chain" {$broken eq "" && [dict keys $clocks] eq $wanted_clock} \
    "$length flops on [join [dict keys $clocks] {, }] (target $wanted_clock) $broken"
}
check "chain count" {$chain_count == $target_chains} "$chain_count chains"

# Find the flops whose D a net reaches, directly or through buffers and inverters. The
# repairs put chains of hold buffers between the two stages of a synchronizer: in run
# signoff-7 five of them, and then the inverter to D, stood between the stages of
# u_apb_regs.u_configured_sync, and the check followed only the first buffer.
proc next_stage {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Check that every scan flop is on a chain, and that each synchronizer's first stage
# shifts into the flop that it feeds
set scan_flops 0
set unchained 0
set split_stages 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  incr scan_flops
  set name [$inst getName]
  if {![dict exists $chained $name]} {
    incr unchained
  }
  if {![string match *meta_q* $name]} continue
  set net [[$inst findITerm QN] getNet]
  set second [next_stage $net]
  set shifted [scan_loads $net]
  if {[llength $second] != 1 || $shifted ne $second} {
    incr split_stages
    puts "  first stage $name feeds $second and shifts into $shifted"
  }
}
check "scan flops chained" {$scan_flops > 0 && $unchained == 0} "$unchained of $scan_flops scan flops on no chain"
check "synchronizer stages" {$split_stages == 0} "$split_stages first stages not followed by their second stage"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
