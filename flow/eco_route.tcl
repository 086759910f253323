# Detailed routing of the timing ECO, one attempt a process

# flow/eco.tcl writes 5_eco_grt.odb: the repaired block with the touched nets unrouted
# and routed again globally. Each attempt runs in a process of its own, because the router
# keeps the markers of a call that stopped with DRT-1231 (a pin without an access point)
# into the next call in the same process, and never clears them there (runs signoff-6 and
# eco-7). An attempt that stops so takes the wires off the nets that the message names
# (every signal net after a second stop, with the guides kept), writes 5_eco_retry.odb
# and the number of the next attempt into 5_eco_retry.next, and fails. eco.mk then starts
# the next attempt on 5_eco_retry.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_timing.tcl]

set start_time [clock seconds]
proc step {text} {
  puts [format "== %s (%d s)" $text [expr {[clock seconds] - $::start_time}]]
}
proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

set attempt $::env(ECO_ROUTE_ATTEMPT)
if {![string is integer -strict $attempt] || $attempt < 1 || $attempt > 3} {
  utl::error FLW 963 "ECO_ROUTE_ATTEMPT must be 1, 2 or 3, not '$attempt'"
}
set results $::env(RESULTS_DIR)
set input [expr {$attempt == 1 ? "$results/5_eco_grt.odb" : "$results/5_eco_retry.odb"}]
set ::eco_report $::env(REPORTS_DIR)/5_eco.rpt
require_file $::eco_report
file delete -force $results/5_eco_retry.next

step "reading $input, detailed routing attempt $attempt"
read_layout $input
read_mode func

# Read the violation count of the base's detailed route: the route stage's log for the
# first round, the last routing attempt's log of the first round for the second
set log_file $::env(ECO_BASE_ROUTE_LOG)
require_file $log_file
set log [open $log_file]
set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $log]]
close $log
if {![llength $counts]} {
  utl::error FLW 957 "no violation count in $log_file"
}
set base_violations [lindex $counts end]

# Route with the base's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $results/maze.log \
  -drc_report_iter_step 5 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# Stop the router sooner than the base does. Its last iterations work on the few
# violations that the base itself left, at minutes an iteration. A third attempt routes
# every signal net from its guide, as the base did, and gets the base's iterations.
if {$attempt < 3} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
} else {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# Run the detailed router and return the violation count of its last iteration. On
# DRT-1231, prepare the next attempt and stop.
proc route_eco {} {
  step "detailed routing"
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$::route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
    if {![llength $counts]} {
      utl::error FLW 954 "no violation count from the detailed router"
    }
    return [lindex $counts end]
  }
  if {![string match *DRT-1231* $message] || $::attempt == 3} {
    error $message
  }
  set block [ord::get_db_block]
  set nets {}
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$::attempt == 1} {
    foreach {- pin_name} $pins {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {![llength $nets]} {
    foreach net [$block getNets] {
      if {[signal_net $net]} {
        lappend nets $net
      }
    }
  }
  set unwired 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  set next [expr {$::attempt + 1}]
  note "DRT-1231 in attempt $::attempt on [join [lmap {- p} $pins {set p}] {, }]: wires taken off $unwired nets, attempt $next follows in a new process"
  write_db $::env(RESULTS_DIR)/5_eco_retry.odb
  set file [open $::env(RESULTS_DIR)/5_eco_retry.next w]
  puts $file $next
  close $file
  utl::error FLW 958 "DRT-1231 in attempt $::attempt, wrote $::env(RESULTS_DIR)/5_eco_retry.odb for attempt $next"
}
set violations [route_eco]

# Repair antennas as the base's route stage does
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 1
  if {[repair_antennas]} {
    set violations [route_eco]
  }
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    set violations [route_eco]
    incr iterations
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 955 "the ECO left unrouted nets"
}
note "Detailed routing in attempt $attempt: $violations violations, the base $base_violations"

# Fill and connect the supplies
step "filling"
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the database and the functional constraints
write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
step "wrote $results/5_route.odb"
if {$violations > $base_violations} {
  utl::error FLW 956 "$violations routing violations against the base's $base_violations, see $::env(REPORTS_DIR)/5_eco_drc.rpt"
}
