# Block figures that sign-off does not report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set stage_files {
  cts {4_cts.odb 4_cts.sdc}
  route {6_final.odb 6_final.sdc}
}
if {![dict exists $stage_files $stage]} {
  utl::error FLW 951 "block report needs the stage cts or route, not $stage"
}
lassign [dict get $stage_files $stage] odb_file sdc_file
load_design $odb_file $sdc_file
set_propagated_clock [all_clocks]
if {$stage eq "route"} {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $spef]} {
    utl::error FLW 952 "missing $spef"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
if {$slow eq "NULL" || $fast eq "NULL"} {
  utl::error FLW 953 "the slow and fast corners are not both loaded"
}
set out_name $::env(WORK_HOME)/block_report_$stage.txt
set out [open $out_name w]
puts $out "Block figures of $odb_file, written by scripts/block_report.tcl"
puts $out "Setup at the slow corner, hold at the fast one, propagated clocks"
puts $out ""

# Count cells, SLVT and the register file's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
set regfile_area 0.0
set regfile_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + $inst_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match u_regfile/* [$inst getName]]} {
    incr regfile_cells
    set regfile_area [expr {$regfile_area + $inst_area}]
  }
}
if {$regfile_cells == 0} {
  utl::error FLW 954 "no cell of u_regfile found"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts $out [format "cells                     %d" $cells]
puts $out [format "utilization               %.1f %% (cells and SRAMs over a %.1f um2 core)" [expr {100.0 * ($area + $macro_area) / $core_area}] $core_area]
puts $out [format "SLVT share                %.1f %% (%d cells, limit 25 %%)" $slvt_pct $slvt]
puts $out [format "register file area        %.1f um2 (%d cells)" $regfile_area $regfile_cells]

# Collect registers by name
proc registers_matching {pattern} {
  set found {}
  foreach register [all_registers -cells] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

# Report the worst path between two groups at one corner
proc worst_slack {from to delay scene} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack -scenes $scene]
  if {![llength $paths]} {
    utl::error FLW 955 "no $delay path between the groups"
  }
  return [get_property [lindex $paths 0] slack]
}

set regfile [registers_matching u_regfile/*]
set lanes [registers_matching g_lane*u_lane*]
set read_setup [worst_slack $regfile $lanes max $slow]
set read_hold [worst_slack $regfile $lanes min $fast]
set write_setup [worst_slack $lanes $regfile max $slow]
set write_hold [worst_slack $lanes $regfile min $fast]
puts $out [format "register file read        setup %.1f ps, hold %.1f ps" $read_setup $read_hold]
puts $out [format "register file write-back  setup %.1f ps, hold %.1f ps" $write_setup $write_hold]

# Measure insertion delay at the register clock pins of each clock. The arrival
# property gives the latest arrival over the loaded corners, which is the slow one.
puts $out ""
foreach clock_name {clk pclk} {
  set latencies {}
  set macro_latencies {}
  foreach register [all_registers -clock $clock_name -cells] {
    set is_macro [string match fakeram* [get_property $register ref_name]]
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend latencies $arrival
        if {$is_macro} {
          lappend macro_latencies $arrival
        } else {
          lappend flop_latencies($clock_name) $arrival
        }
      }
    }
  }
  if {![llength $latencies]} {
    utl::error FLW 956 "no clock arrival found for $clock_name"
  }
  set sorted [lsort -real $latencies]
  set minimum [lindex $sorted 0]
  set maximum [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $out [format "%-5s insertion delay at the slow corner: mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps over %d register clock pins" \
    $clock_name $mean $minimum $maximum [expr {$maximum - $minimum}] [llength $latencies]]

  # Give the flops alone too, because the SRAM clocks lead their registers on purpose
  if {[llength $macro_latencies]} {
    set flops [lsort -real $flop_latencies($clock_name)]
    set macros [lsort -real $macro_latencies]
    puts $out [format "%-5s flops alone: min %.1f ps, max %.1f ps, spread %.1f ps over %d pins; SRAM clock pins %.1f to %.1f ps" \
      $clock_name [lindex $flops 0] [lindex $flops end] [expr {[lindex $flops end] - [lindex $flops 0]}] [llength $flops] \
      [lindex $macros 0] [lindex $macros end]]
  }
}
puts $out ""
puts $out "Clock skew (OpenSTA, setup, clock gates included as targets)"
close $out
report_clock_skew -setup >> $out_name
puts "block report written to $out_name"

# Hold the SLVT share to its limit; the self-test passes a lower one
set slvt_limit 25.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set slvt_limit $::env(SLVT_LIMIT_PCT)
}
if {$slvt_pct > $slvt_limit} {
  utl::error FLW 957 [format "SLVT share %.1f %% is over %.1f %%" $slvt_pct $slvt_limit]
}
