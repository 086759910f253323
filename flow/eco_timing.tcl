# ECO timing helpers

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
