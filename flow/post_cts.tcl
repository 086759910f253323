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

proc is_tree_buffer {inst} {
  expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc recentre_tree_buffers {block limit insts} {
  set dbu [$block getDbUnitsPerMicron]
  set recentred 0
  foreach inst $insts {
    if {![is_tree_buffer $inst]} continue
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
    if {$distance <= $limit} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $cx - $ox}] [expr {$y + $cy - $oy}]
    utl::info FLW 719 [format "%s moved %.1f um to the centroid of its %d loads" \
      [$inst getName] [expr {$distance / double($dbu)}] [llength $xs]]
    incr recentred
  }
  return $recentred
}
utl::info FLW 720 "[recentre_tree_buffers $block $recentre_limit [$block getInsts]] tree buffers moved to their loads"

# Hang each leaf buffer of the clocks in CLOCK_REHANG_CLOCKS on the nearest of the
# branch buffers that share its branch's parent, once the branch buffers stand at their
# loads' centroids. The builder splits the pclk registers between two branches by the
# H-tree, not by where the leaves lie, and the move to the centroid then takes each
# branch buffer to the middle of its own leaves: in run signoff-7 clkbuf_1_1__f_pclk
# moved 22.7 um to the centroid of its 12 leaves at x = 162 um, and three of them lay
# at x = 131 to 136 um, among the other branch's leaves. Their clock ran 30 um east and
# back and arrived 25 ps after their neighbours' at SS by the sign-off extraction (232
# to 236 against 186 to 194 ps), so the APB registers at the ports lay 30.5 ps from the
# pclk mean and the tree spread over 49.8 ps. A leaf moves only when the other branch
# buffer is nearer by more than CLOCK_REHANG_GAIN um. The branch buffers that lost or
# gained a leaf then move to their new centroids, and no other buffer moves, so that
# the clk tree stays as the first move left it. Both branch buffers carry the same
# clock through buffers only, so the function is unchanged.
set rehang_gain [expr {$::env(CLOCK_REHANG_GAIN) * $dbu}]
set rehung 0
set rehung_branches {}
foreach clock $::env(CLOCK_REHANG_CLOCKS) {
  set port_net [[$block findBTerm $clock] getNet]
  # Branch buffers: tree buffers that drive tree buffers, grouped by the net that drives them
  set branches {}
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [[tree_root $input] getName] ne [$port_net getName]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set drives_buffers 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
        set drives_buffers 1
        break
      }
    }
    if {$drives_buffers} {
      dict lappend branches [$input getName] $inst
    }
  }
  dict for {parent siblings} $branches {
    if {[llength $siblings] < 2} continue
    foreach branch $siblings {
      foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set leaf [$iterm getInst]
        if {![is_tree_buffer $leaf]} continue
        lassign [$iterm getAvgXY] - lx ly
        set nearest $branch
        set nearest_distance Inf
        set own_distance Inf
        foreach sibling $siblings {
          lassign [[$sibling findITerm Y] getAvgXY] - sx sy
          set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
          if {$sibling eq $branch} {
            set own_distance $distance
          }
          if {$distance < $nearest_distance} {
            set nearest $sibling
            set nearest_distance $distance
          }
        }
        if {$nearest eq $branch || $own_distance - $nearest_distance <= $rehang_gain} continue
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        utl::info FLW 732 [format "%s moved from %s (%.1f um) to %s (%.1f um)" [$leaf getName] \
          [$branch getName] [expr {$own_distance / double($dbu)}] \
          [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
        lappend rehung_branches $branch $nearest
        incr rehung
      }
    }
  }
}
utl::info FLW 733 "$rehung leaf buffers hung on a nearer branch buffer"
if {$rehung} {
  set moved [recentre_tree_buffers $block $recentre_limit [lsort -unique $rehung_branches]]
  utl::info FLW 720 "$moved branch buffers moved to their loads"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Delay the clock gates that the builder hangs high in the tree. It balances a gated
# branch against the rest only roughly: in run signoff-5 the registers behind hop buffer
# 4's gates, the detector's first gates and the fronthaul output stage came 25 to 60 ps
# before the mean of the clk registers (270 against 330 ps at SS). They set the spread,
# put the fronthaul outputs far from the mean at the port, and their paths into later
# registers drew hold buffers. A chain of buffers ahead of each such gate brings its
# registers to the mean. The hop buffers' merge registers drive nothing but the SRAM
# write data, which must hold 50 ps past the SRAM clock, so their gates aim SRAM_DATA_LAG
# ps past the mean: the SRAM clock leads the mean and the write data trails it. Without
# that, every write data pin took two or three hold buffers at the tree (1,994 of 3,327).
proc clock_source {net} {
  set gate ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$net getName] $gate]
    }
  }
}

# Measure the clk registers, in all and by their nearest gate
proc gate_arrivals {block clock_net} {
  set all {}
  set by_gate {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lassign [clock_source $net] root gate
    if {$root ne $clock_net} continue
    set arrival [rise_arrival [$inst getName]/CLK]
    lappend all $arrival
    if {$gate ne ""} {
      dict lappend by_gate $gate $arrival
    }
  }
  list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $by_gate
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set clock_net [[[$block findBTerm clk] getNet] getName]
set delay_master [[ord::get_db] findMaster $::env(GATE_DELAY_BUFFER)]
set gate_limit $::env(GATE_EARLY_LIMIT)
set delay_step $::env(GATE_DELAY_STEP)
set delay_count 0
set added_delay 0.0
set added_buffers 0

# Add buffers in two rounds, the second with the delay that a buffer gave in the first.
# The target stays the mean before any delay, since the delayed registers move the mean.
lassign [gate_arrivals $block $clock_net] register_mean by_gate
foreach round {1 2} {
  if {$round == 2} {
    lassign [gate_arrivals $block $clock_net] - by_gate
    if {$added_buffers > 0} {
      set delay_step [expr {max($added_delay / $added_buffers, 1.0)}]
    }
  }
  utl::info FLW 724 [format "round %d: target %.1f ps, %.1f ps a delay buffer" $round $register_mean $delay_step]
  set round_gates {}
  dict for {gate_name arrivals} $by_gate {
    set gate_mean [mean_of $arrivals]
    set early [expr {$register_mean - $gate_mean}]
    set limit $gate_limit
    if {[string match $::env(SRAM_DATA_GATE) $gate_name]} {
      set early [expr {$early + $::env(SRAM_DATA_LAG)}]
      set limit [expr {$delay_step / 2.0}]
    }
    if {$early <= $limit} continue
    set count [expr {int(floor($early / $delay_step + 0.5))}]
    if {$count < 1} continue
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$gate getLocation] x y
    $clock_pin disconnect
    for {set k 0} {$k < $count} {incr k} {
      set buffer [odb::dbInst_create $block $delay_master "clock_gate_delay_$delay_count"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "clock_gate_delay_net_$delay_count"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      incr delay_count
    }
    $clock_pin connect $net
    lappend round_gates [list $gate_name $gate_mean $count]
  }
  global_connect
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {![llength $round_gates]} break

  # Note how far each delayed gate moved
  lassign [gate_arrivals $block $clock_net] after_mean after_gates
  set added_delay 0.0
  set added_buffers 0
  foreach entry $round_gates {
    lassign $entry gate_name gate_mean count
    set moved [expr {[mean_of [dict get $after_gates $gate_name]] - $gate_mean}]
    set added_delay [expr {$added_delay + $moved}]
    incr added_buffers $count
    utl::info FLW 725 [format "%s: %d delay buffers, registers from %.1f to %.1f ps (mean %.1f ps)" \
      $gate_name $count $gate_mean [expr {$gate_mean + $moved}] $after_mean]
  }
}
lassign [gate_arrivals $block $clock_net] after_mean after_gates
utl::info FLW 726 [format "%d delay buffers ahead of clock gates, mean clk register arrival %.1f ps" \
  $delay_count $after_mean]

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

# Score a feed by where the SRAM clock would land against its target. A feed that lands
# after the target scores worse than any early one, because a late SRAM clock eats the
# hold of its inputs (in run signoff-4 g_cell[4] landed 13 ps late at the tree and passed
# hold at FF by 5.4 ps), while the inputs' setup has over 70 ps to spare.
proc feed_cost {arrival target} {
  set late [expr {$arrival - $target}]
  expr {$late > 0 ? 1000 + $late : -$late}
}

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
    set error [feed_cost [expr {$arrival + $::env(SRAM_CLOCK_BUFFER_DELAY)}] $target]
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
    set error [feed_cost [expr {$arrival + $insertion}] $target]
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

# Pad each SRAM clock that still lands well before its target with delay buffers ahead
# of its own buffer, because no feed within reach may land between two tree levels
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach feed $sram_feeds {
  lassign $feed sram_name buffer target
  set early [expr {$target - [rise_arrival $sram_name/clk]}]
  set count [expr {int(floor($early / $delay_step + 0.5))}]
  if {$early <= $gate_limit || $count < 1} continue
  set input [$buffer findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [$buffer getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set delay [odb::dbInst_create $block $delay_master "clock_gate_delay_$delay_count"]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_gate_delay_net_$delay_count"]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    incr delay_count
  }
  $input connect $net
  utl::info FLW 731 [format "%s/clk %.1f ps before its target, %d delay buffers ahead of %s" \
    $sram_name $early $count [$buffer getName]]
}
global_connect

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
# that drive nothing else, so that moving it leaves the function alone. Where a buffer on
# the way also drives functional loads (the tails of chains 13 and 14), the load past it
# moves instead, so that the port's own buffer follows the new tail.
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
    set beyond [port_load $far $port [expr {$depth + 1}]]
    if {$beyond eq ""} continue
    if {[llength [$far getITerms]] + [llength [$far getBTerms]] == 2} {
      return $iterm
    }
    if {[string match *dbITerm* $beyond]} {
      return $beyond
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

# Order each chain by clock leaf. The stitch after placement follows the location only,
# so in run signoff-5 two thirds of the hops joined flops on different leaf buffers, and
# half of those needed hold buffers against 6% of the hops within one leaf (3,705 hold
# buffers on scan inputs in all). Within a chain, the leaves follow the same path as the
# stitch (up the west half, down the east half, by their centroids), and the flops of a
# leaf follow each other by distance. A synchronizer's first stage keeps its second stage
# next to it.
proc clock_leaf {block name} {
  [[[$block findInst $name] findITerm CLK] getNet] getName
}

proc flop_xy {block name} {
  [$block findInst $name] getLocation
}

# Remove buffers left with no load, and the nets they drove
proc remove_unloaded_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

set reordered 0
dict for {chain names} $chain_flops {
  set units {}
  for {set k 0} {$k < [llength $names]} {incr k} {
    set name [lindex $names $k]
    if {[string match *meta_q* $name] && $k + 1 < [llength $names]} {
      lappend units [list $name [lindex $names [expr {$k + 1}]]]
      incr k
    } else {
      lappend units [list $name]
    }
  }

  # Group the units by leaf and snake the groups
  set groups {}
  foreach unit $units {
    dict lappend groups [clock_leaf $block [lindex $unit 0]] $unit
  }
  set centres {}
  dict for {leaf members} $groups {
    set xs {}
    set ys {}
    foreach unit $members {
      lassign [flop_xy $block [lindex $unit 0]] x y
      lappend xs $x
      lappend ys $y
    }
    lappend centres [list [mean_of $xs] [mean_of $ys] $leaf]
  }
  set centres [lsort -real -index 0 $centres]
  set half [expr {[llength $centres] / 2}]
  set leaf_order [concat \
    [lsort -real -index 1 [lrange $centres 0 [expr {$half - 1}]]] \
    [lsort -real -decreasing -index 1 [lrange $centres $half end]]]

  # Walk the flops of each leaf by distance, starting from the chain's head
  lassign [flop_xy $block [lindex $names 0]] x y
  set new_names {}
  foreach centre $leaf_order {
    set left [dict get $groups [lindex $centre 2]]
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach unit $left {
        lassign [flop_xy $block [lindex $unit 0]] ux uy
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new_names {*}$unit
      lassign [flop_xy $block [lindex $unit end]] x y
    }
  }
  if {[llength $new_names] != [llength $names]} {
    utl::error FLW 727 "chain $chain lost flops in its new order"
  }

  # Count the hops between leaves before and after
  set hops_before 0
  set hops_after 0
  for {set k 1} {$k < [llength $names]} {incr k} {
    if {[clock_leaf $block [lindex $names $k]] ne [clock_leaf $block [lindex $names [expr {$k - 1}]]]} {
      incr hops_before
    }
    if {[clock_leaf $block [lindex $new_names $k]] ne [clock_leaf $block [lindex $new_names [expr {$k - 1}]]]} {
      incr hops_after
    }
  }

  # Find the chain's input and the tail's path to its port before anything changes
  set head [lindex $names 0]
  set tail [lindex $names end]
  set chain_input [si_net $block $head]
  set tail_load [port_load [qn_net $block $tail] "scan_out\[$chain\]"]
  if {$tail_load eq ""} {
    utl::warn FLW 728 "chain $chain: no path from $tail to scan_out\[$chain\], order kept"
    continue
  }

  # Stitch the chain again in the new order
  foreach name $names {
    [[$block findInst $name] findITerm SI] disconnect
  }
  set previous $chain_input
  foreach name $new_names {
    [[$block findInst $name] findITerm SI] connect $previous
    set previous [qn_net $block $name]
  }
  if {[lindex $new_names end] ne $tail} {
    $tail_load disconnect
    $tail_load connect $previous
  }
  dict set chain_flops $chain $new_names
  utl::info FLW 729 "chain $chain: $hops_before hops between clock leaves before, $hops_after after"
  incr reordered
}
utl::info FLW 730 "$reordered chains ordered by clock leaf, [remove_unloaded_buffers $block] unloaded buffers removed"
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max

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
