# Timing repair helpers, for the repair before detailed routing (flow/post_grt.tcl) and the
# timing ECO on the routed block (flow/eco.tcl)

# A file that must exist, and may be empty
proc require_file_or_empty {path} {
  if {![file exists $path]} {
    utl::error FLW 962 "missing $path"
  }
}

proc require_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 951 "missing or empty $path"
  }
}

# Read the libraries of both corners and a routed database
proc read_layout {odb} {
  require_file $odb
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db {*}[hier_options] $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Annotate the extraction at each corner
proc read_parasitics {spef} {
  require_file $spef
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Read the SDC of a mode with the tree built, so that the port budgets count from the
# mean clock arrival. Both SDCs set every constraint that the other sets, so reading
# one over the other in a session leaves exactly the second mode.
proc read_mode {mode} {
  set sdc $::env(ECO_[string toupper $mode]_SDC)
  require_file $sdc
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $text]
  if {$warnings} {
    utl::error FLW 952 "$warnings warnings while reading $sdc"
  }
  set_propagated_clock [all_clocks]
  set ::eco_mode $mode
  puts "Timing $mode mode from $sdc"
}

# Measure setup and hold at each corner in ps, and the slew and capacitance misses
proc measure_timing {} {
  set result {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL"} {
      utl::error FLW 953 "no corner $corner"
    }
    foreach {check side} {setup max hold min} {
      dict set result $corner $check wns [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      dict set result $corner $check tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
  }
  dict set result setup_endpoints [sta::endpoint_violation_count max]
  dict set result hold_endpoints [sta::endpoint_violation_count min]
  dict set result slew [sta::max_slew_violation_count]
  dict set result cap [sta::max_capacitance_violation_count]
  return $result
}

# Print one line for each corner and append it to the ECO report
proc report_timing_line {label} {
  set timing [measure_timing]
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "%-22s %-5s %-4s %9.1f %11.1f %9.1f %11.1f" $label $::eco_mode $corner \
      [dict get $timing $corner setup wns] [dict get $timing $corner setup tns] \
      [dict get $timing $corner hold wns] [dict get $timing $corner hold tns]]
  }
  lappend lines [format "%-22s %-5s failing endpoints: %d setup, %d hold. Pins over the slew limit: %d, over the capacitance limit: %d" \
    $label $::eco_mode [dict get $timing setup_endpoints] [dict get $timing hold_endpoints] \
    [dict get $timing slew] [dict get $timing cap]]
  set report [open $::eco_report a]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  return $timing
}

proc start_report {path title} {
  set ::eco_report $path
  set report [open $path w]
  puts $report $title
  puts $report [format "%-22s %-5s %-4s %9s %11s %9s %11s" stage mode corner setup_wns setup_tns hold_wns hold_tns]
  close $report
}

proc note {line} {
  puts $line
  set report [open $::eco_report a]
  puts $report $line
  close $report
}

# Move or size the clock leaf drivers that flow/clock_leaf_tt.tcl chose at the typical
# corner, where the specification bounds clock-pin slew
proc apply_leaf_list {path} {
  require_file $path
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $path]
  set moved 0
  set sized 0
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line " "]
    set action [lindex $fields 0]
    set inst [$block findInst [lindex $fields 1]]
    if {$inst eq "NULL"} {
      utl::error FLW 958 "clock leaf list names [lindex $fields 1], which the block does not hold"
    }
    switch -- $action {
      move {
        lassign [lrange $fields 2 3] x y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
          [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
        incr moved
      }
      size {
        set master [[ord::get_db] findMaster [lindex $fields 2]]
        if {$master eq "NULL"} {
          utl::error FLW 960 "clock leaf list names master [lindex $fields 2], which no library holds"
        }
        $inst swapMaster $master
        incr sized
      }
      default {
        utl::error FLW 959 "clock leaf list: cannot read '$line'"
      }
    }
  }
  close $file
  note "Clock leaves from $path: $moved cells moved to their clock pins, $sized drivers sized up"
}

# Size up the drivers of constant nets that come near the slew limit, and split the loads
# of those that still do. repair_design skips a net that a tie cell or case analysis
# holds constant, but the slew check still counts it.
#
# Margins, in percent of the limit. Global route estimates read below extraction (runs
# grt-5 and route-4: up to 1.17 times on ordinary nets, and 1.49 times on constant nets of
# 70 loads and more), so the repair before detailed routing sets both. The ECO times the
# extraction and sets both to ECO_SLEW_MARGIN.
if {![info exists ::slew_margin]} {
  set ::slew_margin 0
}
if {![info exists ::constant_slew_margin]} {
  set ::constant_slew_margin 0
}
# Pins read from the slew report, worst first: more than the margins ever reach
set ::SLEW_SCAN_COUNT 20000

# Pins whose slew exceeds the limit less the margin (percent). Fails where every pin
# read lies over it, since the list may then be cut short.
proc slew_pins_over {margin} {
  tee -quiet -variable text "report_check_types -max_slew -max_count $::SLEW_SCAN_COUNT"
  set pins {}
  set read 0
  set over 0
  foreach {- pin_name limit slew} [regexp -all -inline -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+-?[\d.]+ \((?:VIOLATED|MET)\)$} $text] {
    incr read
    set over [expr {$slew > $limit * (1.0 - $margin / 100.0)}]
    if {$over} {
      lappend pins $pin_name
    }
  }
  if {$read >= $::SLEW_SCAN_COUNT && $over} {
    utl::error FLW 975 "all $read pins of the slew report lie over the limit less $margin%; raise SLEW_SCAN_COUNT"
  }
  return $pins
}

# Drivers of constant nets with a load over the limit less the constant-net margin
proc constant_drivers {} {
  set drivers {}
  foreach pin_name [slew_pins_over $::constant_slew_margin] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1 && [sta::pin_sim_logic_value $driver] in {0 1}} {
      dict set drivers [get_full_name $driver] 1
    }
  }
  return [dict keys $drivers]
}

# Split a group of load pins in two along its longer side until each holds at most
# CONSTANT_GROUP pins, and return the groups
set ::CONSTANT_GROUP 12
set ::constant_buffers 0
# Name prefix of the buffers and nets that split_constant_net inserts
set ::constant_prefix eco_constant
proc split_group {group} {
  if {[llength $group] <= $::CONSTANT_GROUP} {
    return [list $group]
  }
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

# Give a constant net's loads buffers of their own, one for each group of nearby pins,
# where even the strongest driver of its function misses the slew limit
proc split_constant_net {driver} {
  set net [get_nets -of_objects [get_pins $driver]]
  set group {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend group [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [split_group $group]
  set index 0
  foreach pins $groups {
    incr index
    set x [expr {[tcl::mathop::+ {*}[lmap item $pins {lindex $item 1}]] / [llength $pins] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $pins {lindex $item 2}]] / [llength $pins] / $dbu}]
    # Name the buffer and its net, since the uniquifier crashes on a load inside a
    # kept module (signal 11 in makeNewName)
    incr ::constant_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location [list $x $y] \
      -buffer_name ${::constant_prefix}_buffer_$::constant_buffers -net_name ${::constant_prefix}_net_$::constant_buffers \
      -load_pins [get_pins [lmap item $pins {lindex $item 0}]]
  }
  return [llength $groups]
}

proc size_constant_drivers {} {
  set drivers [constant_drivers]
  set sized 0
  foreach driver $drivers {
    set cell [get_cells -of_objects [get_pins $driver]]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> family vt]} continue
    set best $master
    set best_drive 0
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
      set name [get_name $lib_cell]
      if {![regexp "^${family}x(\\d+)(p(\\d+))?f?_" $name -> whole - fraction]} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      set drive [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
      if {$drive > $best_drive} {
        set best $name
        set best_drive $drive
      }
    }
    if {$best ne $master} {
      replace_cell $cell $best
      puts "Constant net driver $driver: $master to $best"
      incr sized
    }
  }
  note "$::eco_mode: [llength $drivers] constant nets over the slew limit less $::constant_slew_margin%, $sized drivers sized up"
  # Split only nets of more than CONSTANT_GROUP loads, so that a later round never
  # puts a buffer in front of a group that an earlier one made
  set split 0
  set buffers 0
  set left 0
  foreach driver [constant_drivers] {
    set net [get_nets -of_objects [get_pins $driver]]
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] <= $::CONSTANT_GROUP} {
      incr left
      continue
    }
    incr buffers [split_constant_net $driver]
    incr split
  }
  if {$split} {
    note "$::eco_mode: $split constant nets still over the slew limit less $::constant_slew_margin%, split over $buffers buffers"
  }
  if {$left} {
    note "$::eco_mode: $left constant nets of $::CONSTANT_GROUP loads or fewer still over the slew limit less $::constant_slew_margin%, left as they are"
  }
}

# Repair slew and capacitance, then setup with SLVT allowed, then hold with SLVT barred,
# so that hold buffers stay LVT
proc repair_mode {} {
  set timing [measure_timing]
  if {$::slew_margin > 0 || [dict get $timing slew] || [dict get $timing cap]} {
    repair_design -slew_margin $::slew_margin -verbose
  }
  if {$::constant_slew_margin > 0 || [dict get $timing slew]} {
    size_constant_drivers
  }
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
