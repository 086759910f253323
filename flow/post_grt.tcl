# Repair before detailed routing

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir eco_timing.tcl]

foreach name {GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_LEAF_TARGET GRT_SLEW_MARGIN GRT_CONSTANT_SLEW_MARGIN ECO_FUNC_SDC ECO_SHIFT_SDC} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 970 "$name is not set"
  }
}
set ::setup_margin $::env(GRT_SETUP_MARGIN)
set ::hold_margin $::env(GRT_HOLD_MARGIN)
set ::slew_margin $::env(GRT_SLEW_MARGIN)
set ::constant_slew_margin $::env(GRT_CONSTANT_SLEW_MARGIN)
set ::slvt [get_lib_cells -quiet *_ASAP7_75t_SL]
set ::constant_prefix grt_constant
set ::start_time [clock seconds]
proc step {text} {
  puts [format "== %s (%d s)" $text [expr {[clock seconds] - $::start_time}]]
}
start_report $::env(REPORTS_DIR)/5_1_grt_repair.rpt \
  "Repair before detailed routing, timed with global route estimates at the slow and fast corners. Times in ps. Margins: setup $::setup_margin, hold $::hold_margin."

# Choose clock leaf repairs at the typical corner
# A session of its own reads the typical libraries and this block's global routes.
step "choosing clock leaf repairs at the typical corner"
set leaf_odb $::env(RESULTS_DIR)/5_1_grt_leaves.odb
set leaf_file $::env(RESULTS_DIR)/clock_leaves.txt
set leaf_log $::env(LOG_DIR)/5_1_clock_leaves.log
write_db $leaf_odb
set openroad [expr {[env_var_exists_and_non_empty OPENROAD_EXE] ? $::env(OPENROAD_EXE) : "openroad"}]
if {[catch {
  exec env PLATFORM_DIR=$::env(PLATFORM_DIR) LEAF_ODB=$leaf_odb LEAF_SPEF=grt \
    LEAF_SDC=$::env(ECO_FUNC_SDC) LEAF_TARGET=$::env(GRT_LEAF_TARGET) LEAF_OUT=$leaf_file \
    $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [file join $flow_dir clock_leaf_tt.tcl] \
    > $leaf_log 2>@1
} message]} {
  utl::error FLW 971 "clock leaf session failed ($message), see $leaf_log"
}
file delete $leaf_odb
set log [open $leaf_log]
set text [read $log]
close $log
foreach pattern {{^Typical corner: .*$} {^Leaf drivers to move: .*$}} {
  set line [regexp -inline -line $pattern $text]
  if {$line eq ""} {
    utl::error FLW 972 "no line '$pattern' in $leaf_log"
  }
  note "Clock leaves before repair: [lindex $line 0]"
}

# Move and size the leaf drivers
global_route -start_incremental
apply_leaf_list $leaf_file
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_leaves.rpt

# Estimate from placement before the global routes, because only the placement estimate
# clears the nets that the moves marked, and repair_design stops on them (EST-0104)
estimate_parasitics -placement
estimate_parasitics -global_routing

# Repair both modes
step "timing before repair"
read_mode shift
report_timing_line before
read_mode func
report_timing_line before
step "repairing in functional mode"
repair_mode
report_timing_line "func repair"
step "repairing in shift mode"
read_mode shift
repair_mode
report_timing_line "shift repair"
step "repairing in functional mode again"
read_mode func
repair_mode
report_timing_line "second func repair"

# Legalize and route the changed nets, then time both modes afresh. A mode counts as
# met only with half of each margin left, because in run grt-8 legalizing alone took
# setup from +40.1 to +26.0 ps and hold at FF from +14.0 to +1.8 ps.
proc legalize {round} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_$round.rpt
  check_placement -verbose
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set met 1
  foreach mode {shift func} {
    read_mode $mode
    set timing [report_timing_line "legalized $round"]
    foreach corner $::env(CORNERS) {
      foreach {check margin} [list setup $::setup_margin hold $::hold_margin] {
        if {[dict get $timing $corner $check wns] < $margin / 2.0} {
          set met 0
        }
      }
    }
    if {[dict get $timing slew] || [dict get $timing cap]} {
      set met 0
    }
  }
  return $met
}
step "legalizing and routing the changed nets"
set met [legalize 1]

# Repair once more what legalization and rerouting undid
if {!$met} {
  step "repairing again after legalization"
  read_mode shift
  repair_mode
  read_mode func
  repair_mode
  set met [legalize 2]
}
if {!$met} {
  note "Timing still fails after the second repair, see the lines above"
}
write_guides $::env(RESULTS_DIR)/route.guide
step "repair before detailed routing done"
