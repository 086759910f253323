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
set dbu [$block getDbUnitsPerMicron]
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
