# ECO 1 register difference

# Runs in yosys (yosys -c). Both syntheses are flattened with the cells' Liberty
# functions, every register, clock gate and SRAM is cut into a pin pair, and the two
# combinational networks are compared output by output. A register whose D input
# differs has a new next state.

yosys -import

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set base_netlist [setting ECO1_BASE_NETLIST]
set netlist [setting ECO1_NETLIST]
set work [setting ECO1_DIFF_DIR]
set output [setting ECO1_REGISTERS]
set abc [setting ECO1_ABC]
file mkdir $work
set start_time [clock seconds]
proc step {text} {
  puts [format "== %s (%d s)" $text [expr {[clock seconds] - $::start_time}]]
}

# Read a netlist flat, with registers, clock gates and SRAMs cut open
proc read_cut {path name} {
  if {![file exists $path] || [file size $path] == 0} {
    error "missing or empty $path"
  }
  step "reading $path as $name"

  # Give each register one suffix, since a changed enable renames $_SDFF_PN0_ to $_SDFFE_PN0P_
  set file [open $path]
  set text [read $file]
  close $file
  set renamed [regsub -all {(\\[^ ]+\$)_[A-Z0-9_]+_ } $text {\1ff } text]
  if {$renamed == 0} {
    error "no register names in $path"
  }
  set copy [file join $::work $name.v]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file

  design -reset
  foreach lib [setting ECO1_LOGIC_LIBS] {
    read_liberty -ignore_miss_func $lib
  }
  foreach lib [setting ECO1_BLACKBOX_LIBS] {
    read_liberty -lib $lib
  }
  read_verilog $copy
  hierarchy -check -top [setting ECO1_TOP]
  setattr -mod -unset keep_hierarchy *
  flatten
  expose -evert t:DFF* t:SDF* t:DHL* t:DLL* t:ICG* t:fakeram*
  opt_clean -purge
  yosys rename [setting ECO1_TOP] $name
  design -stash $name
}

read_cut $base_netlist base
read_cut $netlist patched

# Build the miter, one compare output for each cut pin and port
step "building the miter"
design -reset
design -copy-from base -as base base
design -copy-from patched -as patched patched
miter -equiv -make_outcmp base patched miter
hierarchy -top miter
flatten
techmap
opt_clean
set miter [file join $work miter.blif]
set reduced [file join $work reduced.blif]
write_blif $miter

# Merge equal nodes. A compare output that becomes the constant 1 is proved equal.
step "functional reduction in ABC"
exec $abc -c "read_blif $miter; strash; fraig -C 1000000; write_blif $reduced" >@ stdout

set file [open $reduced]
set text [read $file]
close $file
regsub -all {\\\n} $text {} text
set outputs {}
set nodes {}
set current ""
foreach line [split $text "\n"] {
  if {[string match ".outputs *" $line]} {
    lappend outputs {*}[lrange $line 1 end]
    set current ""
  } elseif {[string match ".names *" $line]} {
    set current [lindex $line end]
    dict set nodes $current inputs [lrange $line 1 end-1]
    dict set nodes $current cubes {}
  } elseif {$current ne "" && [regexp {^[01-]*\s*[01]$} $line]} {
    dict lappend nodes $current cubes $line
  } else {
    set current ""
  }
}

# Follow buffers and inverters to a constant, or return X
proc constant_value {net} {
  set invert 0
  while {[dict exists $::nodes $net]} {
    set inputs [dict get $::nodes $net inputs]
    set cubes [dict get $::nodes $net cubes]
    if {![llength $inputs]} {
      return [expr {[llength $cubes] > 0 ^ $invert}]
    }
    if {[llength $inputs] != 1} {
      return X
    }
    if {$cubes eq {{1 1}}} {
      set net [lindex $inputs 0]
    } elseif {$cubes eq {{0 1}}} {
      set invert [expr {!$invert}]
      set net [lindex $inputs 0]
    } else {
      return X
    }
  }
  return X
}

set open_outputs {}
set proved 0
foreach name $outputs {
  if {![string match cmp_* $name]} continue
  set value [constant_value $name]
  if {$value eq "1"} {
    incr proved
  } elseif {$value eq "0"} {
    error "compare output $name is constant 0"
  } else {
    lappend open_outputs $name
  }
}
puts "Compare outputs proved equal by reduction: $proved, left open: [llength $open_outputs]"
if {$proved == 0} {
  error "no compare output in $reduced"
}

# Settle each open output by SAT on the reduced network
step "SAT on the open outputs"
design -reset
read_blif $reduced
hierarchy -top miter
set changed {}
set sat_log [file join $work sat.log]
foreach name $open_outputs {
  tee -q -o $sat_log sat -prove $name 1
  set file [open $sat_log]
  set text [read $file]
  close $file
  if {[string match "*SAT proof finished - model found: FAIL!*" $text]} {
    lappend changed $name
  } elseif {![string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
    error "no SAT result for $name, see $sat_log"
  }
}

# Only register D inputs may differ
set registers {}
foreach name $changed {
  if {![regexp {^cmp_(.*)\$ff\.D$} $name -> register]} {
    error "$name differs between the syntheses, and is no register's D input"
  }
  lappend registers $register
}
set registers [lsort -dictionary $registers]
puts "Registers with a new next state: [llength $registers]"
foreach register $registers {
  puts "  $register"
}

# Compare with the counters that the ECO changes
set expected {}
foreach counter [setting ECO1_COUNTERS] {
  for {set bit 0} {$bit < [setting ECO1_COUNTER_WIDTH]} {incr bit} {
    lappend expected "$counter\[$bit\]"
  }
}
set expected [lsort -dictionary $expected]
if {$registers ne $expected} {
  set extra {}
  foreach register $registers {
    if {$register ni $expected} {
      lappend extra $register
    }
  }
  set missing {}
  foreach register $expected {
    if {$register ni $registers} {
      lappend missing $register
    }
  }
  error "the changed registers are not exactly the counters' bits: extra {$extra}, unchanged {$missing}"
}
set file [open $output w]
foreach register $registers {
  puts $file $register
}
close $file
step "wrote $output"
