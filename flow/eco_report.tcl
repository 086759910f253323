# Timing of the ECO's final database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_timing.tcl]

# Read the final database with its own extraction
set results $::env(RESULTS_DIR)
start_report $::env(REPORTS_DIR)/6_eco_timing.rpt \
  "Timing of $results/6_final.odb with its extracted parasitics. Times in ps."
read_layout $results/6_final.odb
read_parasitics $results/6_final.spef

# Time both modes
read_mode shift
report_timing_line extracted
read_mode func
report_timing_line extracted
