# Stage timing report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set stage_files {
  place {3_place.odb 3_place.sdc}
  cts {4_cts.odb 4_cts.sdc}
  grt {5_1_grt.odb 5_1_grt.sdc}
  route {6_final.odb 6_final.sdc}
}
if {![dict exists $stage_files $stage]} {
  utl::error FLW 901 "unknown stage $stage"
}
lassign [dict get $stage_files $stage] odb_file sdc_file
foreach file [list $odb_file $sdc_file] {
  if {![file exists $::env(RESULTS_DIR)/$file]} {
    utl::error FLW 902 "missing $::env(RESULTS_DIR)/$file"
  }
}
load_design $odb_file $sdc_file
puts "Reporting $stage from $odb_file"

# Annotate the parasitics of the stage. After routing, the extracted SPEF is read once
# for each corner, because one read leaves the fast corner's hold a few ps off.
switch $stage {
  place {
    estimate_parasitics -placement
    set parasitics "placement estimates, ideal clocks"
  }
  cts {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
    set parasitics "placement estimates with clock wires on $::env(CLOCK_WIRE_LAYER), propagated clocks"
  }
  grt {
    set_propagated_clock [all_clocks]
    if {![grt::have_routes]} {
      utl::error FLW 903 "$odb_file holds no global routes"
    }
    estimate_parasitics -global_routing
    set parasitics "global route estimates, propagated clocks"
  }
  route {
    set_propagated_clock [all_clocks]
    set spef $::env(RESULTS_DIR)/6_final.spef
    if {![file exists $spef]} {
      utl::error FLW 904 "missing $spef"
    }
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set parasitics "extracted SPEF for each corner, propagated clocks"
  }
}

# Measure the cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + $inst_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($area + $macro_area) / $core_area}]
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]

# Read slack at each corner in ps
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
if {$slow eq "NULL" || $fast eq "NULL"} {
  utl::error FLW 905 "the slow and fast corners are not both loaded"
}
set setup_wns [expr {[sta::worst_slack_scene $slow max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene $fast min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]

# Read congestion and routing results from the stage logs
set overflow -
set drc -
if {$stage eq "grt"} {
  set log [open $::env(LOG_DIR)/5_1_grt.log]
  set text [read $log]
  close $log
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
  if {![llength $totals]} {
    utl::error FLW 906 "no overflow table in 5_1_grt.log"
  }
  set overflow [lindex $totals end]
}
if {$stage eq "route"} {
  set log [open $::env(LOG_DIR)/5_2_route.log]
  set text [read $log]
  close $log
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
  if {![llength $counts]} {
    utl::error FLW 907 "no violation count in 5_2_route.log"
  }
  set drc [lindex $counts end]
}

# Find the run time of the stage
set run_time -
set times_file $::env(WORK_HOME)/times.txt
if {[file exists $times_file]} {
  set times [open $times_file]
  while {[gets $times line] >= 0} {
    if {[regexp "^$stage (\\d+) s" $line -> seconds]} {
      set run_time $seconds
    }
  }
  close $times
}

# Write the stage's row
set stages_file $::env(WORK_HOME)/stages.txt
set header "stage   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps overflow drc   cells cell_area_um2 util_pct slvt_pct time_s"
set row [format "%-7s %12.1f %12.1f %11.1f %11.1f %8s %5s %7d %13.1f %8.1f %8.1f %6s" \
  $stage $setup_wns $setup_tns $hold_wns $hold_tns $overflow $drc $cells $area $utilization $slvt_pct $run_time]
set rows {}
if {[file exists $stages_file]} {
  set file [open $stages_file]
  while {[gets $file line] >= 0} {
    if {[string match "stage *" $line] || [string match "#*" $line] || [lindex $line 0] eq $stage} continue
    lappend rows $line
  }
  close $file
}
lappend rows $row
set rows [lsort -command {apply {{a b} {
  set order {place cts grt route}
  expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}
}}} $rows]
set file [open $stages_file w]
puts $file "# Stage results, written by flow/stage_report.tcl. Setup at the slow corner, hold at the fast one."
puts $file $header
foreach line $rows {
  puts $file $line
}
close $file

# Measure the clock arrival of the port registers against the mean of their clock
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  expr {[$path arrival] * 1e12}
}

set port_lines {}
if {$stage ne "place"} {
  set port_registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow \
    -group_path_count 5000 -endpoint_path_count 1] {
    lappend port_registers [get_cells -of_objects [$path pin]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
    -group_path_count 5000 -endpoint_path_count 1] {
    set startpoint [get_property $path startpoint]
    if {[get_property $startpoint is_port]} continue
    lappend port_registers [get_cells -of_objects $startpoint]
  }
  foreach clock {clk pclk} {
    set arrivals {}
    foreach register [all_registers -clock $clock -cells] {
      set pin [sta::find_pin "[get_full_name $register]/CLK"]
      if {$pin eq "NULL"} {
        set pin [sta::find_pin "[get_full_name $register]/clk"]
      }
      if {$pin eq "NULL"} continue
      set arrival [rise_arrival $pin]
      if {$arrival ne ""} {
        dict set arrivals [get_full_name $register] $arrival
      }
    }
    if {![dict size $arrivals]} {
      utl::error FLW 908 "no clock arrival at the registers of $clock"
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set worst_name ""
    set count 0
    foreach register [lsort -unique [lmap cell $port_registers {get_full_name $cell}]] {
      if {![dict exists $arrivals $register]} continue
      incr count
      set offset [expr {[dict get $arrivals $register] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $register
      }
    }
    set values [lsort -real $values]
    lappend port_lines [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps. %d port registers, worst %+.1f ps from the mean (%s)" \
      $clock [llength $values] [lindex $values 0] [lindex $values end] $mean $count $worst $worst_name]
  }
}

# Report the worst path of each group
set out [open $::env(WORK_HOME)/timing_$stage.txt w]
puts $out "Timing after $stage, written by flow/stage_report.tcl from $odb_file"
puts $out "Parasitics: $parasitics. Setup at the slow corner, hold at the fast one, with the SDC's derates and uncertainty."
puts $out ""
puts $out [format "Cells %d (SLVT %d, %.1f%%), cell area %.1f um2, SRAM area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $slvt $slvt_pct $area $macro_area $core_area $utilization]
puts $out [format "Setup WNS %.1f ps, TNS %.1f ps. Hold WNS %.1f ps, TNS %.1f ps." $setup_wns $setup_tns $hold_wns $hold_tns]
puts $out ""
if {[llength $port_lines]} {
  puts $out "Clock arrival at the registers (slow corner)"
  foreach line $port_lines {
    puts $out "  $line"
  }
  puts $out ""
}

proc registers_matching {pattern} {
  set found {}
  foreach register [all_registers -cells] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

proc cell_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_full_name [get_cells -of_objects $pin]
}

# Count the logic levels of a path as the cell outputs after its startpoint
proc path_summary {path_end} {
  set start [get_property $path_end startpoint]
  set start_cell [cell_of $start]
  set levels 0
  set counting [expr {$start_cell eq ""}]
  foreach pin [lreverse [[$path_end path] pins]] {
    if {!$counting} {
      set counting [expr {[cell_of $pin] eq $start_cell}]
      continue
    }
    set cell [cell_of $pin]
    if {$cell ne "" && $cell ne $start_cell && [get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  format "slack %7.1f ps  %2d levels  %s -> %s" [expr {[$path_end slack] * 1e12}] $levels \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

proc report_group {out title from to corner min_max} {
  if {![llength $from] || ![llength $to]} {
    puts $out [format "  %-20s no registers found" $title]
    return
  }
  set paths [find_timing_paths -from $from -to $to -path_delay $min_max -corner $corner \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out [format "  %-20s no path" $title]
    return
  }
  puts $out [format "  %-20s %s" $title [path_summary [lindex $paths 0]]]
}

set regfile [registers_matching u_regfile/*]
set lanes [registers_matching g_lane*u_lane*]
set arbiter [registers_matching u_arbiter*]
set detector [registers_matching u_detector*]
set registers [all_registers -cells]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [get_cells [$inst getName]]
  }
}
set groups [list \
  "register file read" $regfile $lanes \
  "lane write-back" $lanes $regfile \
  "arbiter loop" $arbiter $arbiter \
  "lanes" $lanes $lanes \
  "SRAM read" $srams $registers \
  "SRAM write" $registers $srams \
  "detector" $detector $detector \
  "into detector" $registers $detector]
foreach {check corner min_max} {setup slow max hold fast min} {
  puts $out "Worst $check path by group ($corner corner)"
  foreach {title from to} $groups {
    report_group $out $title $from $to $corner $min_max
  }
  puts $out ""
}

# List the worst endpoints
foreach {check corner min_max} {setup slow max hold fast min} {
  puts $out "Worst $check endpoints ($corner corner)"
  set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 12 -endpoint_path_count 1]
  set paths [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths]
  foreach path [lrange $paths 0 11] {
    puts $out "  [path_summary $path]"
  }
  puts $out ""
}
close $out
puts [exec cat $::env(WORK_HOME)/timing_$stage.txt]
puts [exec cat $stages_file]
