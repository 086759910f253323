# Clock leaf drivers for the timing ECO, chosen at the typical corner
#
# The specification bounds clock-pin slew at the typical corner, and the flow itself
# times only the slow and fast corners. This session reads the routed database with
# its extraction and the typical libraries alone, finds every clock net whose slowest
# register, SRAM or clock gate clock pin passes LEAF_TARGET ps, and writes to LEAF_OUT
# what to do with its driver: move it, with the tree's dummy loads on the net, to the
# middle of its clock pins if it stands 10 um or more away, or else size it up to the
# weakest buffer that brings the net under the target, as timed here with the same
# wires. flow/eco.tcl applies the list.
#
# Environment: PLATFORM_DIR, LEAF_ODB, LEAF_SPEF, LEAF_SDC, LEAF_TARGET, LEAF_OUT.

foreach name {PLATFORM_DIR LEAF_ODB LEAF_SPEF LEAF_SDC LEAF_TARGET LEAF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach name {LEAF_ODB LEAF_SDC} {
  if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
    puts "ERROR: missing or empty $::env($name)"
    exit 1
  }
}
set target $::env(LEAF_TARGET)

# Typical libraries of the two Vts that the block uses, without the kit's extra flop
# views, which repeat cells of the SEQ libraries
set libs [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib* \
  $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*]
foreach lib [lsort $libs] {
  if {[string match *DFFHQNH2V2X* $lib] || [string match *DFFHQNV* $lib]} continue
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_db $::env(LEAF_ODB)
set ::clock_tree_built 1
read_sdc $::env(LEAF_SDC)
if {$::env(LEAF_SPEF) eq "grt"} {
  # Trial on a globally routed database: estimate from its routes
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} elseif {[file exists $::env(LEAF_SPEF)] && [file size $::env(LEAF_SPEF)] > 0} {
  read_spef $::env(LEAF_SPEF)
} else {
  puts "ERROR: missing or empty $::env(LEAF_SPEF)"
  exit 1
}
set_propagated_clock [all_clocks]

# Slowest clock-pin slew of each clock net that drives registers or SRAMs
# (the clock pins of registers, SRAMs and clock gates)
proc clock_pins {} {
  set pins {}
  foreach pin [concat [get_pins -hierarchical */CLK] [all_registers -clock_pins]] {
    dict set pins [get_full_name $pin] 1
  }
  return [dict keys $pins]
}
proc net_worst {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {![dict exists $::clock_pin [get_full_name $pin]]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set pins [clock_pins]
set clock_pin {}
foreach pin $pins {
  dict set clock_pin $pin 1
}
if {![llength $pins]} {
  puts "ERROR: no clock pins found"
  exit 1
}
set worst_all 0
set nets {}
foreach pin $pins {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew eq ""} {
    puts "ERROR: no slew at $pin"
    exit 1
  }
  if {$slew > $worst_all} {
    set worst_all $slew
  }
  if {$slew > $target} {
    dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
  }
}
puts [format "Typical corner: %d clock pins, slowest %.1f ps, %d nets with a pin over %.1f ps" \
  [llength $pins] $worst_all [dict size $nets] $target]

# Each such net's driver goes to the middle of its clock pins, with the tree's dummy
# loads on the net, which are there only for their capacitance. The tree builder
# leaves some leaf buffers tens of microns from their registers, and the leaf wire
# runs on M2 and M3, so its resistance sets the slew: a BUFx24 in SLVT took the worst
# leaf after global route only from 71.1 to 67.1 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LEAF_OUT) w]
puts $out "# Written by flow/clock_leaf_tt.tcl. move INSTANCE X_UM Y_UM NET SLEW_PS, size INSTANCE MASTER NET SLEW_PS SLEW_AFTER_PS"
set moves 0
set sizes 0
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "ERROR: clock net $name has [llength $driver] drivers"
    exit 1
  }
  set before [net_worst $net]
  set sum_x 0
  set sum_y 0
  set count 0
  set dummies {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $::clock_pin [get_full_name $pin]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    }
  }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set box [$driver_inst getBBox]
  set x [expr {$sum_x / $count / $dbu}]
  set y [expr {$sum_y / $count / $dbu}]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
  if {$distance < 10} {
    # A driver already among its pins: try stronger drivers, weakest first. The SLVT
    # twin keeps the footprint and so the wires.
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set chosen ""
    set after $before
    foreach candidate {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL} {
      if {$candidate eq $master} continue
      replace_cell $cell $candidate
      set chosen $candidate
      set after [net_worst $net]
      if {$after <= $::target} break
    }
    replace_cell $cell $master
    puts $out [format "size %s %s %s %.1f %.1f" [$driver_inst getName] $chosen $name $before $after]
    puts [format "%s: slowest pin %.1f ps, driver %.1f um from its pins, %s to %s: %.1f ps" \
      $name $before $distance $master $chosen $after]
    incr sizes
    continue
  }
  foreach inst [concat [list $driver_inst] $dummies] {
    puts $out [format "move %s %.3f %.3f %s %.1f" [$inst getName] $x $y $name $before]
  }
  puts [format "%s: slowest pin %.1f ps, driver %.1f um from its pins, moved with %d dummy loads" \
    $name $before $distance [llength $dummies]]
  incr moves
}
close $out
puts "Leaf drivers to move: $moves, to size: $sizes"
exit 0
