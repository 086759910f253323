# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_timing.tcl]

set start_time [clock seconds]
proc step {text} {
  puts [format "== %s (%d s)" $text [expr {[clock seconds] - $::start_time}]]
}

# Read the routed base
set base $::env(ECO_BASE_RESULTS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set constant_slew_margin $::env(ECO_SLEW_MARGIN)
start_report $::env(REPORTS_DIR)/5_eco.rpt \
  "Timing ECO on $base/6_final.odb: its extraction, with placement estimates for the nets that each repair changed. Times in ps."
step "reading $base/6_final.odb and 6_final.spef"
read_layout $base/6_final.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set slvt [get_lib_cells -quiet *_ASAP7_75t_SL]

# Take the fillers out before any parasitics are annotated, because their removal
# afterwards leaves the estimator with stale nets (EST-0104) at the first repair
remove_fillers

# Record cells and connections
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
proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}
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

# Apply the clock leaf list before any parasitics are annotated, because a cell moved
# afterwards leaves the estimator inconsistent (EST-0104) at the first repair. The moved
# leaves' nets keep their old extraction until the ECO's own extraction.
if {[env_var_exists_and_non_empty ECO_LEAF_FILE]} {
  step "moving and sizing clock leaf drivers"
  apply_leaf_list $::env(ECO_LEAF_FILE)
}

# Estimate from placement first, so that the repairs estimate the nets they change that
# way, then annotate the extraction over every net. The other sources fail on a detailed
# routed block (RSZ-0074 from the global routes).
estimate_parasitics -placement
read_parasitics $base/6_final.spef


# Time both modes before the ECO
read_mode shift
report_timing_line before
read_mode func
report_timing_line before


# Estimate changed nets from placement while the repairs run. repair_timing switches to
# global route estimates on any routed block, and those fail here (RSZ-0074, a net's route
# misses a pin), so the routed check answers no until the repairs end.
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}

# Repair in functional mode, then hold in shift mode, where the scan paths are timed,
# then functional mode again for what the shift repair changed
global_route -start_incremental
step "repairing in functional mode"
repair_mode
report_timing_line "func repair"
step "repairing in shift mode"
read_mode shift
report_timing_line "func repair"
repair_mode
report_timing_line "shift repair"
step "repairing in functional mode again"
read_mode func
report_timing_line "shift repair"
repair_mode
report_timing_line "second func repair"
rename design_is_routed ""
rename eco_design_is_routed design_is_routed

# Legalize with every unchanged cell locked, so that only new and resized cells move
step "legalizing new and resized cells"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [dict get $cells_before $name] master location orient
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the signal nets whose wires on the given routing layers, or whose vias from them,
# come within margin of any of the boxes (each {xmin ymin xmax ymax} in database units)
proc nets_over_boxes {block boxes layers margin} {
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set found {}
  set dec [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $dec begin $wire
    set layer ""
    set last ""
    set hit 0
    while {!$hit} {
      set op [$dec next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      set rect ""
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$dec getLayer] getName]
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$dec getPoint] 0 1]
        if {$last ne "" && $layer in $layers} {
          lassign $last ax ay
          lassign $point bx by
          set rect [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$dec getVia] : [$dec getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [[$via getTopLayer] getName]
        if {($bottom in $layers || $layer in $layers) && $last ne ""} {
          lassign $last ax ay
          set rect [list $ax $ay $ax $ay]
        }
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        # A patch, given relative to the last point and a few tens of nm across: the
        # margin covers it
        if {$layer in $layers && $last ne ""} {
          lassign $last ax ay
          set rect [list $ax $ay $ax $ay]
        }
      }
      if {$rect eq ""} continue
      lassign $rect rx0 ry0 rx1 ry1
      foreach box $grown {
        lassign $box x0 y0 x1 y1
        if {$rx0 <= $x1 && $rx1 >= $x0 && $ry0 <= $y1 && $ry1 >= $y0} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Compare two masters' outlines and pin shapes
proc same_footprint {old_name new_master} {
  set old_master [[ord::get_db] findMaster $old_name]
  if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
    return 0
  }
  foreach mterm [$old_master getMTerms] {
    set other [$new_master findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      return 0
    }
  }
  return 1
}

# Find every net whose pins changed or moved. A swap of threshold voltage keeps the pin
# shapes, so its nets keep their wires.
set touched {}
set changed_boxes {}
set added {}
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] old_master location orient
    set changed 0
    if {[$master getName] ne $old_master} {
      if {[same_footprint $old_master $master]} {
        incr swapped
      } else {
        incr resized
        set changed 1
      }
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
      set changed 1
    }
    if {!$changed} continue
  } else {
    dict incr added [$master getName]
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
# Add the signal nets of the base's remaining routing violations, so that the router
# routes them again from scratch
set drc_file $::env(ECO_BASE_DRC)
require_file_or_empty $drc_file
set drc_nets 0
set file [open $drc_file]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "routing violation on net $name, which the block does not hold"
  }
  if {[signal_net $net] && ![dict exists $touched $name]} {
    dict set touched $name 1
    incr drc_nets
  }
}
close $file
note "Nets of the base's routing violations added for rerouting: $drc_nets"

# Add the nets whose M1 or M2 wires, or vias from them, cross a new, resized or moved
# cell. Legalization puts new cells where the fillers stood, and the base's wires pass
# over those places on M1 and M2. In run eco-3 the router could not clear such wires
# around 22 new buffers: 562 violations after its first iteration, 515 of them metal
# spacing on M1 and M2 that no later iteration repaired.
set crossing 0
foreach net [nets_over_boxes $block $changed_boxes {M1 M2} [expr {round(0.1 * [$block getDbUnitsPerMicron])}]] {
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] 1
    incr crossing
  }
}
note "Nets with M1 or M2 wires over new, resized or moved cells added for rerouting: $crossing"

set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
note "Cells added: $added_count, resized: $resized, threshold voltage swapped: $swapped, moved: $moved, removed: $removed"
dict for {master count} $added {
  note "  added $count $master"
}

# Take the non-default rules off the tree's nets before routing. Read back from the
# routed base, each tree net's vias to cell pins beside the supply rails break the rule's
# double spacing: with nothing changed, the router's first iteration over route-6's base
# found 511 markers, all on M1 and M2 and each on a clock net, 449 of them against VDD or
# VSS, and in run eco-3 later iterations did not clear such markers. The base's wires keep the spacing
# that the rule gave them, and a tree net that the ECO routes again gets the default
# rules, as the short stubs do before global routing.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
note "Non-default rules taken off $ruled nets before routing"

# Unroute the touched nets
set unwired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
note "Nets touched: [dict size $touched], of which $unwired had wires"

# Reroute them globally
step "global routing of the touched nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Write the globally routed database for the detailed routing (flow/eco_route.tcl), which
# runs in a process of its own. The router keeps the markers of a detailed_route that
# stopped with DRT-1231 into the next one in the same process: in runs signoff-6 and eco-7
# a second call started with the first call's 523 and 380 markers and ended with exactly
# those, however many iterations ran, while every marker that it found itself was cleared.
write_db $::env(RESULTS_DIR)/5_eco_grt.odb
step "wrote $::env(RESULTS_DIR)/5_eco_grt.odb"

