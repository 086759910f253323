# Global routing layers

# Route signals on M2 to M7 and the clock on M4 to M7, where the tree's wires were estimated
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve part of each layer for the detailed router. Reserving 0.5 on M2, 0.4 on M3
# and 0.3 above left overflow over the middle SRAM pair after 60 iterations.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2

# The tree gives each root net a non-default rule of double spacing, also the stubs of
# a micron or two between a clock gate and its first buffer. Beside the supply vias,
# such stubs drew the detailed router's last markers in route-3 and route-4 (M3 spacing
# and one M3 short against VDD or VSS on u_regfile/g_entry[20], [27] and [29].gated_clk,
# each 0.8 to 1.8 um long). Double spacing buys nothing against coupling on a wire that
# short, so nets whose pins span under 5 um (half perimeter) lose the rule. Longer tree
# nets keep it.
proc drop_short_clock_rules {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set dropped 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    if {[llength $xs] == 0} {
      utl::error FLW 976 "net [$net getName] has a non-default rule and no pins"
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < $limit} {
      $net setNonDefaultRule NULL
      incr dropped
    } else {
      incr kept
    }
  }
  puts "Clock rules: $dropped nets spanning under $limit um lose the non-default rule, $kept keep it"
}
drop_short_clock_rules 5.0
