# After the clock tree

set block [ord::get_db_block]

# Find the net at the top of a chain of clock buffers
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Measure the rising clock arrival at a pin in ps
proc rise_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    utl::error FLW 714 "no pin $pin_name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 715 "no clock arrival at $pin_name"
  }
  expr {[$path arrival] * 1e12}
}

# Move each tree buffer that lies far from its loads to their centroid. The builder puts
# a branch buffer at its point of the H-tree and wires it from there to every cluster
# below it, however far the clusters lie: in run route-5, clkbuf_5_8_0_clk_regs sat at
# x = 123 um and drove 15 leaf buffers around x = 80 um over 143 um of wire, 95 ps at FF
# by the sign-off extraction against about 20 ps for its neighbours, and its registers'
# late clock made the two hold misses' worst. At the centroid the buffer's own net is
# short, and the wire to it from its parent carries a single load. The cells are
# legalized with the repairs at the end of this script.
set dbu [$block getDbUnitsPerMicron]
set recentre_limit [expr {$::env(CLOCK_BUFFER_RECENTRE) * $dbu}]
set recentred 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$output getAvgXY] - ox oy
  set distance [expr {abs($cx - $ox) + abs($cy - $oy)}]
  if {$distance <= $recentre_limit} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $cx - $ox}] [expr {$y + $cy - $oy}]
  utl::info FLW 719 [format "%s moved %.1f um to the centroid of its %d loads" \
    [$inst getName] [expr {$distance / double($dbu)}] [llength $xs]]
  incr recentred
}
utl::info FLW 720 "$recentred tree buffers moved to their loads"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Collect the nets of the tree, each with its root net, driver location and arrival
set sram_roots [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 1}]]
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set root [[tree_root $net] getName]
  if {$root ni $sram_roots} continue
  lassign [$inst getLocation] x y
  lappend tree_nets [list $root $x $y $net [rise_arrival [$inst getName]/Y]]
}
utl::info FLW 711 "[llength $tree_nets] nets in the clock trees"

# Drive each SRAM clock pin from a buffer of its own beside the pin, fed from the net of
# its root whose arrival lets the pin lead its hop buffer's registers. An early SRAM
# clock helps the read path, the longest of the hop buffer, and the SRAMs' 50 ps input hold.
set reach [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set halo [expr {round(($::env(SRAM_HALO) + 0.5) * $dbu)}]
set index 0
set sram_feeds {}
foreach entry $::sram_clock_pins {
  lassign $entry sram_name root_name
  set prefix [string range $sram_name 0 [string first .u_sram $sram_name]]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lappend arrivals [rise_arrival [$inst getName]/CLK]
  }
  if {![llength $arrivals]} {
    utl::error FLW 716 "no registers found beside $sram_name"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(SRAM_CLOCK_LEAD)}]

  # Place the buffer in the channel, level with the pin
  set sram [$block findInst $sram_name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sram_box [$sram getBBox]
  if {[$box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$box xMax]} {
    set buffer_x [expr {[$sram_box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$sram_box xMax] + $halo}]
  }

  # Pick the feeding net by its arrival and the wire to the buffer
  set candidates {}
  foreach candidate $tree_nets {
    lassign $candidate root x y net arrival
    set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
    if {$root eq $root_name && $distance <= $reach} {
      lappend candidates [list $net $arrival [expr {$distance / double($dbu)}]]
    }
  }
  set best ""
  set best_error Inf
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    set error [expr {abs($arrival + $::env(SRAM_CLOCK_BUFFER_DELAY) - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 712 "no net of $root_name within reach of $sram_name/clk"
  }

  # Insert the buffer
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $buffer setLocation $buffer_x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  utl::info FLW 713 [format "%s/clk from %s through %s, %.1f um, feed arrival %.1f ps, target %.1f ps" \
    $sram_name [$best getName] [$buffer getName] $best_distance $best_arrival $target]
  lappend sram_feeds [list $sram_name $buffer $target $best_arrival $candidates]
  incr index
}
global_connect

# Choose each feed again with the buffer and wire delay measured on the first choice
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach feed $sram_feeds {
  lassign $feed sram_name buffer target feed_arrival candidates
  set insertion [expr {[rise_arrival $sram_name/clk] - $feed_arrival}]
  set best ""
  set best_error Inf
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    set error [expr {abs($arrival + $insertion - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $best
  utl::info FLW 718 [format "%s/clk fed from %s, %.1f um, feed arrival %.1f ps and %.1f ps of insertion, target %.1f ps" \
    $sram_name [$best getName] $best_distance $best_arrival $insertion $target]
}

# Read the constraints again, so that the port budgets count from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach entry $::sram_clock_pins {
  set sram_name [lindex $entry 0]
  utl::info FLW 717 [format "%s/clk arrival %.1f ps" $sram_name [rise_arrival $sram_name/clk]]
}

# Move scan chain ends near the mean clock arrival. The first and last flop of each
# chain sit on the scan ports, and their clock arrival must lie near the mean. A
# replacement comes from the first or last flops of the chain, so the wires stay short.
proc flop_arrival {name} {
  rise_arrival $name/CLK
}

proc si_net {block name} {
  [[$block findInst $name] findITerm SI] getNet
}

proc qn_net {block name} {
  [[$block findInst $name] findITerm QN] getNet
}

# Find the load on a tail's QN net that leads to its scan_out port through buffers
# that drive nothing else, so that moving it leaves the function alone
proc port_load {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $bterm
    }
  }
  if {$depth >= 3} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set far [[$inst findITerm Y] getNet]
    if {[llength [$far getITerms]] + [llength [$far getBTerms]] != 2} continue
    if {[port_load $far $port [expr {$depth + 1}]] ne ""} {
      return $iterm
    }
  }
  return ""
}

# Check that a link is a flop's own QN net, with no buffer between the flops
proc direct_link {block from to} {
  expr {[si_net $block $to] eq [qn_net $block $from]}
}

set chain_flops {}
set chain_clocks {}
set order [open $::env(SCAN_ORDER_FILE)]
while {[gets $order line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line chain clock position name
  dict lappend chain_flops $chain [string map {[ \\[ ] \\]} $name]
  dict set chain_clocks $chain $clock
}
close $order

set mean_arrival {}
foreach clock {clk pclk} {
  set arrivals {}
  dict for {chain names} $chain_flops {
    if {[dict get $chain_clocks $chain] ne $clock} continue
    foreach name $names {
      lappend arrivals [flop_arrival $name]
    }
  }
  dict set mean_arrival $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set end_offset $::env(SCAN_END_OFFSET)
set end_search $::env(SCAN_END_SEARCH)
dict for {chain names} $chain_flops {
  set mean [dict get $mean_arrival [dict get $chain_clocks $chain]]
  set count [llength $names]
  foreach end {head tail} {
    set end_index [expr {$end eq "head" ? 0 : $count - 1}]
    set end_name [lindex $names $end_index]
    set offset [expr {[flop_arrival $end_name] - $mean}]
    if {abs($offset) <= $end_offset} continue

    # Pick the flop nearest the mean among the chain's first or last flops
    set best ""
    set best_offset Inf
    for {set step 1} {$step <= $end_search} {incr step} {
      set k [expr {$end eq "head" ? $step : $count - 1 - $step}]
      if {$k <= 0 || $k >= $count - 1} break
      set name [lindex $names $k]
      if {[string match *meta_q* $name] || [string match *sync_q* $name]} continue
      if {![direct_link $block [lindex $names [expr {$k - 1}]] $name]} continue
      if {![direct_link $block $name [lindex $names [expr {$k + 1}]]]} continue
      set candidate [expr {[flop_arrival $name] - $mean}]
      if {abs($candidate) < abs($best_offset)} {
        set best $k
        set best_offset $candidate
      }
    }
    if {$best eq "" || abs($best_offset) >= abs($offset)} {
      utl::warn FLW 721 [format "chain %d %s %s stays %+.1f ps from the mean" $chain $end $end_name $offset]
      continue
    }

    # Find the tail's path to its port before anything changes
    if {$end eq "tail"} {
      set tail_output [qn_net $block $end_name]
      set load [port_load $tail_output "scan_out\[$chain\]"]
      if {$load eq ""} {
        utl::warn FLW 722 "chain $chain tail $end_name shares its path to scan_out\[$chain\] with other loads, and stays"
        continue
      }
    }

    # Take the flop out of its place and rejoin its neighbours
    set name [lindex $names $best]
    set after [lindex $names [expr {$best + 1}]]
    set own_input [si_net $block $name]
    set own_output [qn_net $block $name]
    [[$block findInst $after] findITerm SI] disconnect
    [[$block findInst $after] findITerm SI] connect $own_input
    [[$block findInst $name] findITerm SI] disconnect
    set names [lreplace $names $best $best]

    # Put it at the end of the chain
    if {$end eq "head"} {
      set chain_input [si_net $block $end_name]
      [[$block findInst $end_name] findITerm SI] disconnect
      [[$block findInst $end_name] findITerm SI] connect $own_output
      [[$block findInst $name] findITerm SI] connect $chain_input
      set names [linsert $names 0 $name]
    } else {
      [[$block findInst $name] findITerm SI] connect $tail_output
      $load disconnect
      $load connect $own_output
      lappend names $name
    }
    utl::info FLW 723 [format "chain %d %s %s (%+.1f ps) replaced by %s (%+.1f ps)" \
      $chain $end $end_name $offset $name $best_offset]
  }
  dict set chain_flops $chain $names
}

# Write the new order for the scan flush. The placement's order stays as it is, so
# that the tree can be built again from the placed database.
set order [open $::env(SCAN_TREE_ORDER_FILE) w]
puts $order "# Scan chain order, written by flow/scan_stitch.tcl after global placement"
puts $order "# and by flow/post_cts.tcl, which moves chain ends near the mean clock arrival."
puts $order "# Each flop shifts SI into QN and passes QN on, so data inverts at every flop."
puts $order "# chain clock position instance"
dict for {chain names} $chain_flops {
  set position 0
  foreach name $names {
    puts $order "$chain [dict get $chain_clocks $chain] $position [string map {\\ {}} $name]"
    incr position
  }
}
close $order
estimate_parasitics -placement

# Repair setup with SLVT allowed, then hold with it barred again, so that hold
# buffers stay LVT
set barred_slvt [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use $barred_slvt
set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) *_SL]
repair_timing_helper -setup
set_dont_use $barred_slvt
repair_timing_helper -hold

# Legalize the repaired cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
