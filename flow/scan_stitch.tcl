# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back to its input port through buffers and clock gates. An
# inverter on the way would put the flop on the falling edge, which no chain allows.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 841 "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  utl::error FLW 842 "clock of [[$iterm getInst] getName] reaches no port"
}

proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 843 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Collect the scan flops with their clock port
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 844 "[$inst getName] is a [[$inst getMaster] getName], and chains hold rising-edge flops only"
  }
  dict set flops [$inst getName] [clock_port [$inst findITerm CLK]]
}
utl::info FLW 845 "[dict size $flops] scan flops"

# Find the flop whose D a net reaches, directly or through one buffer or inverter
proc next_stage {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [$inst findITerm SI] ne "NULL"} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach far [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$far getMTerm] getName] eq "D" && [[$far getInst] findITerm SI] ne "NULL"} {
          lappend found [[$far getInst] getName]
        }
      }
    }
  }
  return $found
}

# Pair each synchronizer's first stage (meta_q) with the flop that it feeds, so that
# the first stage feeds nothing but its second stage in shift mode too
set units {}
set paired {}
dict for {name clock} $flops {
  if {![string match *meta_q* $name]} continue
  set second [next_stage [[[$block findInst $name] findITerm QN] getNet]]
  if {[llength $second] != 1 || [dict get $flops [lindex $second 0]] ne $clock} {
    utl::error FLW 846 "first stage $name feeds [llength $second] flops on its own clock, not one"
  }
  lappend units [list $clock $name [lindex $second 0]]
  lappend paired $name [lindex $second 0]
}
dict for {name clock} $flops {
  if {$name ni $paired} {
    lappend units [list $clock $name]
  }
}

# Place each unit at its first flop
set placed_units {}
foreach unit $units {
  set location [[$block findInst [lindex $unit 1]] getLocation]
  lappend placed_units [list [lindex $location 0] [lindex $location 1] {*}$unit]
}

# Order a strip of units so that it starts and ends at the south edge: up its west
# half, then down its east half
proc snake {strip} {
  set strip [lsort -integer -index 0 $strip]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  return [concat $west $east]
}

# Split the clk units into west-to-east strips of equal flop count, one a chain, and
# give the pclk units the last chain
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$chain_count != $::env(SCAN_CHAINS)} {
  utl::error FLW 847 "found $chain_count scan_in ports, expected $::env(SCAN_CHAINS)"
}
set core_units [lsort -integer -index 0 [lsearch -all -inline -index 2 $placed_units clk]]
set apb_units [lsearch -all -inline -index 2 $placed_units pclk]
if {[llength $core_units] + [llength $apb_units] != [llength $placed_units]} {
  utl::error FLW 848 "some scan flops are clocked by neither clk nor pclk"
}
set core_flops 0
foreach unit $core_units {
  incr core_flops [expr {[llength $unit] - 3}]
}
set core_chains [expr {$chain_count - 1}]
set chains {}
set strip {}
set strip_flops 0
set chain 0
foreach unit $core_units {
  lappend strip $unit
  incr strip_flops [expr {[llength $unit] - 3}]
  if {$chain < $core_chains - 1 && $strip_flops >= double($core_flops) * ($chain + 1) / $core_chains} {
    lappend chains [list clk [snake $strip]]
    set strip {}
    incr chain
  }
}
lappend chains [list clk [snake $strip]]
lappend chains [list pclk [snake $apb_units]]

# Stitch each chain from scan_in to scan_out through SI and QN
set order [open $::env(SCAN_ORDER_FILE) w]
puts $order "# Scan chain order, written by flow/scan_stitch.tcl after global placement"
puts $order "# Each flop shifts SI into QN and passes QN on, so data inverts at every flop."
puts $order "# chain clock position instance"
set chain 0
foreach entry $chains {
  lassign $entry clock strip
  set net [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach unit $strip {
    foreach name [lrange $unit 3 end] {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $net
      set net [output_net $block $flop]
      puts $order "$chain $clock $position [string map {\\ {}} $name]"
      incr position
    }
  }

  # Drive scan_out from the last flop in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$tie_net getITerms]]} {
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $net
  utl::info FLW 849 "Chain $chain on $clock holds $position flops"
  incr chain
}
close $order
