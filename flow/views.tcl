# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
set step $::env(VIEWS_STEP)
set output $::env(VIEWS_OUTPUT)
puts "Writing $output ($step)"

proc require_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 921 "missing or empty $path"
  }
}

# Read the libraries of one corner, and no other
proc read_corner {corner} {
  switch $corner {
    ss { set libraries $::env(SLOW_LIB_FILES) }
    tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    ff { set libraries $::env(FAST_LIB_FILES) }
    default { utl::error FLW 922 "unknown corner $corner" }
  }
  source_env_var_if_exists PLATFORM_TCL
  define_corners $corner
  foreach library $libraries {
    require_file $library
    read_liberty -corner $corner $library
  }
}

proc read_layout {} {
  require_file $::env(VIEWS_ODB)
  read_db $::env(VIEWS_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Read constraints and fail on any warning, such as a name that matches nothing
proc read_constraints {sdc} {
  require_file $sdc
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $text]
  if {$warnings} {
    utl::error FLW 923 "$warnings warnings while reading $sdc"
  }
}

# Read the extracted parasitics, or estimate them from the global routes in a trial.
# The trial estimates in each session, because its SPEF read back gave 9 ps more setup slack.
proc annotate {} {
  switch $::env(VIEWS_STAGE) {
    final {
      require_file $::env(VIEWS_SPEF)
      read_spef $::env(VIEWS_SPEF)
    }
    grt {
      if {![grt::have_routes]} {
        utl::error FLW 924 "$::env(VIEWS_ODB) holds no global routes"
      }
      estimate_parasitics -global_routing
    }
    default {
      utl::error FLW 927 "unknown views stage $::env(VIEWS_STAGE)"
    }
  }
}

switch $step {
  lef {
    # Write the abstract with the signal and M9 supply pins
    read_corner ss
    read_layout
    write_abstract_lef -bloat_occupied_layers $output
  }

  netlist {
    # Write the netlists without and with supply pins
    read_corner ss
    read_layout
    set physical [find_physical_only_masters]
    write_verilog -remove_cells $physical $output
    write_verilog -include_pwr_gnd -remove_cells $physical [file rootname $output]_pg.v
  }

  spef {
    # Write the estimate of a trial, which has no extraction
    read_corner ss
    read_layout
    if {![grt::have_routes]} {
      utl::error FLW 924 "$::env(VIEWS_ODB) holds no global routes"
    }
    estimate_parasitics -global_routing -spef_file $output
  }

  sdc {
    # Evaluate the port budgets against the routed tree at the slow corner. The written
    # file then stands alone, with each budget's reference pin spelled out.
    read_corner ss
    read_layout
    annotate
    set ::clock_tree_built 1
    read_constraints $::env(VIEWS_MODE_SDC)
    puts [format "Worst setup slack %.1f ps, worst hold slack %.1f ps" \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    write_sdc -no_timestamp $output
    set file [open $output]
    set text [read $file]
    close $file
    if {![string match "*-reference_pin*" $text]} {
      utl::error FLW 925 "$output has no budget against the clock tree"
    }
  }

  lib {
    # Write the timing model of one corner
    set corner $::env(VIEWS_CORNER)
    read_corner $corner
    read_layout
    annotate
    read_constraints $::env(VIEWS_MODE_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name nprach_$corner -cell_name nprach $output
  }

  default {
    utl::error FLW 926 "unknown views step $step"
  }
}

require_file $output
puts "Wrote $output"
