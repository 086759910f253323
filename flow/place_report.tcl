# Placed timing by group

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(WORK_HOME)/place_timing.txt w]
puts $out "Placed timing, written by flow/place_report.tcl from 3_place.odb"
puts $out "Slow corner, ideal clocks, placement parasitics, scan flops and clock gates in place,"
puts $out "5% derates (10% on the SRAMs) and the SDC's uncertainty."
puts $out ""

# Summarize the design
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
    continue
  }
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + $inst_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $out [format "Cells %d (SLVT %d), cell area %.1f um2, SRAM area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $slvt $area $macro_area $core_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $out [format "Setup WNS %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $out ""

# Collect the registers of each group by instance name
proc registers_matching {pattern} {
  set found {}
  foreach register [all_registers -cells] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

proc report_group {out title from to} {
  if {![llength $from] || ![llength $to]} {
    puts $out [format "%-28s no registers found" $title]
    return
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out [format "%-28s no path" $title]
    return
  }
  set path [lindex $paths 0]
  puts $out [format "%-28s slack %8.1f ps  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set regfile [registers_matching u_regfile/*]
set lanes [registers_matching g_lane*u_lane*]
set arbiter [registers_matching u_arbiter*]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [get_cells [$inst getName]]
  }
}
puts $out "Worst path by group"
report_group $out "register file read" $regfile $lanes
report_group $out "lane write-back" $lanes $regfile
report_group $out "arbiter loop" $arbiter $arbiter
report_group $out "lanes" $lanes $lanes
report_group $out "SRAM read" $srams [all_registers -cells]
report_group $out "SRAM write" [all_registers -cells] $srams
puts $out ""

# List the worst endpoints of every path group
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  lappend worst [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $out "Worst endpoints"
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $out [format "  %8.1f ps  %s -> %s" {*}$path]
}
close $out
puts [exec cat $::env(WORK_HOME)/place_timing.txt]
