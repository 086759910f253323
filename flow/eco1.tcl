# Saturating counters on release 1.1's routed block

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_timing.tcl]

set start_time [clock seconds]
proc step {text} {
  puts [format "== %s (%d s)" $text [expr {[clock seconds] - $::start_time}]]
}

# Read the routed start
set start $::env(ECO1_START_RESULTS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
start_report $::env(REPORTS_DIR)/5_eco.rpt \
  "Functional ECO 1 on $start/6_final.odb: its extraction, with placement estimates for the nets that the patch and the repairs changed. Times in ps."
step "reading $start/6_final.odb"
read_layout $start/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set slvt [get_lib_cells -quiet *_ASAP7_75t_SL]

proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Record cells and connections
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Index the registers by their synthesis names, without the suffix and escapes of the layout
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict set registers $name $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 1001 "register $name is not in the start database"
  }
  dict get $::registers $name
}

# Read the changed registers and group them by counter
set counters $::env(ECO1_COUNTERS)
set width $::env(ECO1_COUNTER_WIDTH)
set file [open $::env(ECO1_REGISTERS)]
set changed [lsort -dictionary [lsearch -all -inline -not [split [read $file] "\n"] {}]]
close $file
set expected {}
foreach counter $counters {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend expected "$counter\[$bit\]"
  }
}
if {$changed ne [lsort -dictionary $expected]} {
  utl::error FLW 1002 "$::env(ECO1_REGISTERS) does not list exactly the bits of $counters"
}
foreach counter $counters {
  for {set bit 0} {$bit < $width} {incr bit} {
    set flop [register "$counter\[$bit\]"]
    foreach pin {D QN} {
      if {[$flop findITerm $pin] eq "NULL" || [[$flop findITerm $pin] getNet] eq "NULL"} {
        utl::error FLW 1003 "[$flop getName] has no net on $pin"
      }
    }
  }
}
note "Registers with a new next state, from $::env(ECO1_REGISTERS): [llength $changed], the bits of $counters"

# Find the reset's second synchronizer stage: the one whose D comes from the first stage
proc buffer_or_inverter {inst} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -quiet [$inst getName]]]
  if {![llength $cell]} {
    return ""
  }
  if {[get_property [lindex $cell 0] is_buffer]} {
    return buffer
  }
  if {[get_property [lindex $cell 0] is_inverter]} {
    return inverter
  }
  return ""
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set sync_prefix "$::env(ECO1_RESET_SYNC)."
set stages [dict filter $registers key "$sync_prefix*"]
if {[dict size $stages] != 2} {
  utl::error FLW 1004 "$::env(ECO1_RESET_SYNC) holds [dict size $stages] registers, not two"
}
set reset_source ""
dict for {name flop} $stages {
  set driver [driver_iterm [[$flop findITerm D] getNet]]
  while {$driver ne "NULL" && [buffer_or_inverter [$driver getInst]] ne ""} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [driver_iterm [$input getNet]]
  }
  if {$driver ne "NULL" && [$driver getInst] ne $flop && [lsearch -exact [dict values $stages] [$driver getInst]] >= 0} {
    set reset_source $flop
  }
}
if {$reset_source eq ""} {
  utl::error FLW 1005 "no stage of $::env(ECO1_RESET_SYNC) is fed by the other"
}

# Follow the reset from the second stage through buffers and inverters. Each net's
# polarity is 1 where it carries the inverse of the stage's QN.
set source_pin [$reset_source findITerm QN]
set tree [dict create [[$source_pin getNet] getName] 0]
set queue [list [$source_pin getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set polarity [dict get $tree [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set kind [buffer_or_inverter [$iterm getInst]]
    if {$kind eq ""} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set next [$output getNet]
      if {![dict exists $tree [$next getName]]} {
        dict set tree [$next getName] [expr {$kind eq "inverter" ? !$polarity : $polarity}]
        lappend queue $next
      }
    }
  }
}
note "Reset tree from [$reset_source getName]/QN: [dict size $tree] nets"

# Find the asserted value of the stage's QN: the one that makes every counter bit's D constant
read_mode func
proc sim_value {inst pin} {
  sta::pin_sim_logic_value [get_pins "[$inst getName]/$pin"]
}
set source_sta_pin [get_pins "[$reset_source getName]/QN"]
set asserted ""
foreach value {0 1} {
  set_case_analysis $value $source_sta_pin
  report_check_types -max_slew -max_count 1 > /dev/null
  set constant 1
  foreach counter $counters {
    for {set bit 0} {$bit < $width} {incr bit} {
      set held([list $counter $bit]) [sim_value [register "$counter\[$bit\]"] D]
      if {$held([list $counter $bit]) ni {0 1}} {
        set constant 0
      }
    }
  }
  unset_case_analysis $source_sta_pin
  if {$constant} {
    set asserted $value
    break
  }
}
if {$asserted eq ""} {
  utl::error FLW 1006 "no value of [$reset_source getName]/QN holds every counter bit's D constant"
}
note "Core reset asserted with [$reset_source getName]/QN at $asserted"

# Choose each counter's reset net: the tree net nearest to the most bits' D, counted in
# cells up to three
proc counter_reset {counter} {
  set reached {}
  for {set bit 0} {$bit < $::width} {incr bit} {
    set frontier [list [[[register "$counter\[$bit\]"] findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth <= 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        set name [$net getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[dict exists $::tree $name] && ![dict exists $reached $name $bit]} {
          dict set reached $name $bit $depth
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} continue
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [signal_net [$iterm getNet]]} {
            lappend next [$iterm getNet]
          }
        }
      }
      set frontier $next
    }
  }
  set nearest {}
  for {set bit 0} {$bit < $::width} {incr bit} {
    set closest ""
    dict for {name bits} $reached {
      if {[dict exists $bits $bit] && ($closest eq "" || [dict get $bits $bit] < $closest)} {
        set closest [dict get $bits $bit]
      }
    }
    dict for {name bits} $reached {
      if {[dict exists $bits $bit] && [dict get $bits $bit] == $closest} {
        dict incr nearest $name
      }
    }
  }
  set best ""
  foreach name [lsort [dict keys $nearest]] {
    if {$best eq "" || [dict get $nearest $name] > [dict get $nearest $best]} {
      set best $name
    }
  }
  if {$best eq ""} {
    utl::error FLW 1007 "no reset net reaches the D inputs of $counter"
  }
  return $best
}

# Cell masters of the patch, LVT as the base's synthesis maps
proc master {function} {
  set names {inv INVx1 or2 OR2x2 or3 OR3x1 or4 OR4x1 nor2 NOR2x1 and2 AND2x2 and3 AND3x1 and4 AND4x1 and5 AND5x1}
  set name "[dict get $names $function]_ASAP7_75t_L"
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1008 "$name is not in the loaded LEF"
  }
  return $master
}

# Create a cell whose output drives a new net, named as the cell with _net appended,
# since Verilog readers refuse a cell and a wire of one name. Inputs are nets. The cell
# goes at its target, and legalization moves it to a free site later.
set new_cells {}
proc add_cell {name function inputs location serves} {
  set master [master $function]
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1009 "cannot create $name"
  }
  lassign $location x y
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    } else {
      lappend pins [$mterm getName]
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    utl::error FLW 1010 "$name: [llength $inputs] inputs for [$master getName]"
  }
  foreach pin [lsort $pins] input $inputs {
    [$inst findITerm $pin] connect $input
  }
  dict set ::new_cells $name $serves
  return $net
}
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}
proc centroid {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Take out every filler before any parasitics are annotated, and record them. Those
# that no new cell covers go back under their own names at the end.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
note "Fillers taken out: [llength $fillers]"

# Time the start with its extraction alone. The estimator is set up only after the
# patch, because cells and nets that change under it leave it inconsistent (EST-0104)
# at the first repair.
read_parasitics $start/6_final.spef
read_mode shift
report_timing_line before
read_mode func
report_timing_line before

# Estimate changed nets from placement while the repairs run, as flow/eco.tcl does:
# repair_timing switches to global route estimates on a routed block, and those fail
# here (RSZ-0074)
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
global_route -start_incremental

# Patch each counter: next = D or (every bit one and no reset) for a bit whose D holds
# the next state, and next = D and not that for a bit whose D holds its inverse. The
# start cells keep their function, and the new cells go beside what they serve.
step "patching the counters"
foreach counter $counters {
  set short [lindex [split $counter .] end]
  set reset_net [$block findNet [counter_reset $counter]]
  set active_high [expr {[dict get $tree [$reset_net getName]] ^ $asserted}]
  set flops {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend flops [register "$counter\[$bit\]"]
  }
  set centre [centroid [lmap flop $flops {pin_location [$flop findITerm QN]}]]

  # Low literals, one a bit: QN where D holds the next state, its inverse otherwise
  set lows {}
  set bit 0
  foreach flop $flops {
    set qn [$flop findITerm QN]
    if {$held([list $counter $bit]) == 0} {
      lappend lows [list [$qn getNet] [pin_location $qn]]
    } else {
      set net [add_cell eco1_${short}_low_bit$bit inv [list [$qn getNet]] [pin_location $qn] "$counter\[$bit\]"]
      lappend lows [list $net [pin_location $qn]]
    }
    incr bit
  }

  # Any bit low, in groups of four
  set groups {}
  for {set first 0} {$first < $width} {incr first 4} {
    set members [lrange $lows $first [expr {$first + 3}]]
    set index [expr {$first / 4}]
    set location [centroid [lmap member $members {lindex $member 1}]]
    if {[llength $members] == 1} {
      lappend groups [lindex $members 0]
    } else {
      set net [add_cell eco1_${short}_low$index or[llength $members] [lmap member $members {lindex $member 0}] $location $counter]
      lappend groups [list $net $location]
    }
  }

  # All bits of a pair of groups one
  set fulls {}
  for {set first 0} {$first < [llength $groups]} {incr first 2} {
    set members [lrange $groups $first [expr {$first + 1}]]
    set location [centroid [lmap member $members {lindex $member 1}]]
    set index [expr {$first / 2}]
    set function [expr {[llength $members] == 2 ? "nor2" : "inv"}]
    lappend fulls [add_cell eco1_${short}_full$index $function [lmap member $members {lindex $member 0}] $location $counter]
  }

  # Reset released, from the counter's own reset net
  if {$active_high} {
    set run [add_cell eco1_${short}_run inv [list $reset_net] $centre $counter]
  } else {
    set run $reset_net
  }
  if {[llength $fulls] > 4} {
    utl::error FLW 1011 "$counter is wider than the patch allows"
  }
  set hold [add_cell eco1_${short}_hold and[expr {[llength $fulls] + 1}] [concat $fulls [list $run]] $centre $counter]

  # New D of each bit
  set clear ""
  set bit 0
  foreach flop $flops {
    set d [$flop findITerm D]
    set old [$d getNet]
    set location [centroid [list [pin_location $d] [pin_location [driver_iterm $old]]]]
    $d disconnect
    if {$held([list $counter $bit]) == 0} {
      set next [add_cell eco1_${short}_next$bit or2 [list $old $hold] $location "$counter\[$bit\]"]
    } else {
      if {$clear eq ""} {
        set clear [add_cell eco1_${short}_clear inv [list $hold] $centre $counter]
      }
      set next [add_cell eco1_${short}_next$bit and2 [list $old $clear] $location "$counter\[$bit\]"]
    }
    $d connect $next
    incr bit
  }
  note "$counter: reset from [$reset_net getName], active [expr {$active_high ? "high" : "low"}], [llength $groups] groups of low bits"
}

# Estimate from placement first, so that the repairs estimate the nets they change that
# way, then annotate the extraction over every net again, and estimate the nets that the
# patch created or changed, whose extraction no longer fits their pins. The extraction
# names the flops' D pins on their old nets, so its warnings about them (STA-1651) are
# hidden.
estimate_parasitics -placement
suppress_message STA 1651
read_parasitics $start/6_final.spef
unsuppress_message STA 1651
set patched_nets {}
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend patched_nets $name
    est::estimate_parasitic_net [get_nets $name]
  }
}
sta::delays_invalid
note "Nets created or changed by the patch: [llength $patched_nets]"

# Check the patch by constant propagation: a full counter out of reset holds every bit
# at one, and the reset clears every bit
proc check_counter {counter full} {
  set pins {}
  for {set bit 0} {$bit < $::width} {incr bit} {
    set flop [register "$counter\[$bit\]"]
    set pin [get_pins "[$flop getName]/QN"]
    lappend pins $pin
    if {$full} {
      set_case_analysis $::held([list $counter $bit]) $pin
    }
  }
  set source [get_pins "[$::reset_source getName]/QN"]
  set_case_analysis [expr {$full ? !$::asserted : $::asserted}] $source
  report_check_types -max_slew -max_count 1 > /dev/null
  set wrong {}
  for {set bit 0} {$bit < $::width} {incr bit} {
    set flop [register "$counter\[$bit\]"]
    set want [expr {$full ? !$::held([list $counter $bit]) : $::held([list $counter $bit])}]
    if {[sim_value $flop D] ne $want} {
      lappend wrong $bit
    }
  }
  unset_case_analysis $source
  if {$full} {
    foreach pin $pins {
      unset_case_analysis $pin
    }
  }
  if {[llength $wrong]} {
    utl::error FLW 1012 "$counter: bits $wrong do not [expr {$full ? "hold when full" : "clear in reset"}]"
  }
}
foreach counter $counters {
  check_counter $counter 1
  check_counter $counter 0
}
note "Patch checked by constant propagation: each counter holds all ones when full, and clears in reset"

report_timing_line patched

# Keep the start cells and the nets that the patch left alone, so that the repairs work
# only on the patch. A resized start cell would change its footprint and move its
# neighbours.
set kept_insts 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_insts
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {[signal_net $net] && [dict exists $nets_before [$net getName]] && [$net getName] ni $patched_nets} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
note "Held for the repairs: $kept_insts start cells and $kept_nets unchanged nets"

# Repair slew, setup and hold on the patch in both modes, as flow/eco.tcl does, with
# hold buffers in LVT
proc repair_patch {} {
  repair_design -slew_margin $::slew_margin -verbose
  repair_timing -setup -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -repair_tns $::env(TNS_END_PERCENT) -skip_gate_cloning -skip_buffer_removal -verbose
  if {[llength $::slvt]} {
    set_dont_use $::slvt
  }
  repair_timing -hold -setup_margin $::setup_margin -hold_margin $::hold_margin -verbose
  if {[llength $::slvt]} {
    unset_dont_use $::slvt
    set_dont_use $::env(DONT_USE_CELLS)
  }
}
step "repairing in functional mode"
repair_patch
report_timing_line "func repair"
step "repairing in shift mode"
read_mode shift
report_timing_line "func repair"
repair_patch
report_timing_line "shift repair"
step "repairing in functional mode again"
read_mode func
report_timing_line "shift repair"
repair_patch
report_timing_line "second func repair"
rename design_is_routed ""
rename eco_design_is_routed design_is_routed

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# No start cell may change, move or go
set filler_names {}
foreach filler $fillers {
  dict set filler_names [lindex $filler 0] 1
}
set changed_cells {}
dict for {name record} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $filler_names $name]} {
      lappend changed_cells "$name removed"
    }
    continue
  }
  lassign $record master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend changed_cells "$name changed"
  }
}
if {[llength $changed_cells]} {
  utl::error FLW 1013 "the repairs changed start cells: [join [lrange $changed_cells 0 9] {, }]"
}

# List a net's M1 and M2 wires, and its vias from them as points, each {x0 y0 x1 y1}
proc low_rects {net} {
  set rects {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer in {M1 M2}} {
        lassign $last ax ay
        lassign $point bx by
        lappend rects [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [[$via getTopLayer] getName]
      if {($bottom in {M1 M2} || $layer in {M1 M2}) && $last ne ""} {
        lassign $last ax ay
        lappend rects [list $ax $ay $ax $ay]
      }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # A patch, given relative to the last point and a few tens of nm across: the
      # margin covers it
      if {$layer in {M1 M2} && $last ne ""} {
        lassign $last ax ay
        lappend rects [list $ax $ay $ax $ay]
      }
    }
  }
  return $rects
}
proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0}
}
proc new_boxes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::cells_before [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Keep the new cells off the M1 and M2 wires of the nets that the patch left alone, with
# placement blockages for the legalization, so that only the nets whose pins changed are
# routed again. Only wires within 20 um of a new cell are guarded, and each blockage
# reaches twice the crossing margin beyond its wire, so that a cell beside it never
# counts as crossing.
set margin [expr {round(0.1 * $dbu)}]
set window [lmap box [new_boxes] {grow $box [expr {20 * $dbu}]}]
set guards {}
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} continue
  foreach rect [low_rects $net] {
    foreach box $window {
      if {[overlaps $rect $box]} {
        lappend guards [odb::dbBlockage_create $block {*}[grow $rect [expr {2 * $margin}]]]
        break
      }
    }
  }
}
note "Placement blockages over M1 and M2 wires near the new cells: [llength $guards]"

# Legalize with every start cell locked, so that only the new cells move
step "legalizing the new cells"
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach guard $guards {
  odb::dbBlockage_destroy $guard
}
check_placement -verbose

# Record each new cell and the register it lies nearest to, among the bits it serves:
# its own bit, its counter's bits, or for a repair cell every changed bit
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} continue
  set master [[$inst getMaster] getName]
  dict incr added $master
  set serves [expr {[dict exists $new_cells $name] ? [dict get $new_cells $name] : "repair"}]
  if {$serves in $changed} {
    set candidates [list $serves]
  } elseif {$serves in $counters} {
    set candidates [lsearch -all -inline -glob $changed "$serves\\\[*"]
  } else {
    set candidates $changed
  }
  lassign [centre_of $inst] x y
  set nearest ""
  foreach register $candidates {
    lassign [centre_of [register $register]] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  lassign [$inst getLocation] x y
  note [format "  new %-28s %-20s at (%s, %s) for %s, %s um from %s" $name $master [microns $x] [microns $y] \
    $serves [microns $nearest_distance] $nearest]
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
note "Cells added: $added_count"
dict for {master count} $added {
  note "  added $count $master"
}
set new_boxes [new_boxes]

# Find the signal nets whose M1 or M2 wires come within the margin of a new cell. The
# fillers' sites that the new cells take were under the start's wires.
proc nets_over_boxes {boxes margin} {
  set grown [lmap box $boxes {grow $box $margin}]
  set found {}
  foreach net [$::block getNets] {
    if {![signal_net $net] || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach rect [low_rects $net] {
      foreach box $grown {
        if {[overlaps $rect $box]} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Reroute every net whose pins changed, and any whose M1 or M2 wires still cross a new
# cell, which a cell legalized more than 20 um from its target can give. No clock net may
# be routed again.
set touched {}
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set pins_changed [dict size $touched]
set crossing 0
foreach net [nets_over_boxes $new_boxes $margin] {
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] 1
    incr crossing
  }
}
set clocks [lsearch -all -inline [lmap name [dict keys $touched] {[$block findNet $name] getSigType}] CLOCK]
if {[llength $clocks]} {
  utl::error FLW 1014 "[llength $clocks] clock nets would be routed again"
}
note "Nets with changed pins: $pins_changed, with M1 or M2 wires over new cells: $crossing"

# Take the tree's non-default rules off before routing, as flow/eco.tcl does
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
note "Non-default rules taken off $ruled nets before routing"

set unwired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
note "Nets touched: [dict size $touched], of which $unwired had wires"

step "global routing of the touched nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Put back each filler that no new cell covers, under its own name
step "restoring fillers"
set rows {}
foreach box $new_boxes {
  lassign $box x0 y0 x1 y1
  dict lappend rows $y0 [list $x0 $x1]
}
set restored 0
set covered {}
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [[ord::get_db] findMaster $master_name]
  lassign $location x y
  set x1 [expr {$x + [$master getWidth]}]
  set overlap 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span a b
      if {$x < $b && $x1 > $a} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    dict incr covered $master_name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
note "Fillers restored: $restored, left out under new cells: [expr {[llength $fillers] - $restored}]"
dict for {master count} $covered {
  note "  left out $count $master"
}

write_db $::env(RESULTS_DIR)/5_eco_grt.odb
step "wrote $::env(RESULTS_DIR)/5_eco_grt.odb"

set file [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+) kB} [read $file] -> peak
close $file
note [format "Peak memory of the patch: %.1f GB" [expr {$peak / 1048576.0}]]
