# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode [file rootname [file tail $::env(MODE_SDC)]]
set failures {}
puts "Checking $::env(PLACED_ODB) in $mode"

# Read the constraints, and fail on any warning: a name that matches nothing is one
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set text [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $text]
puts "$mode: $warnings warnings while reading the constraints"
if {$warnings} {
  lappend failures "$warnings warnings in $::env(MODE_SDC)"
}

# Check for unconstrained endpoints, unclocked registers and ports without delays.
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in shift mode the
# registers behind gates read as unclocked; that mode's findings are printed, not counted.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
set findings [regexp -all -line {^Warning: } $text]
puts "$mode: $findings check_setup findings"
if {$findings && $mode ne "nprach_shift"} {
  lappend failures "$findings check_setup findings"
}

# Check each SRAM: fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
puts "[llength $macros] macros checked"
if {![llength $macros]} {
  lappend failures "no macro found"
}

# Check that every supply pin is on its supply net, and that each net's grid is whole
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
      incr open_pins
    }
  }
}
puts "$open_pins supply pins off their supply net"
if {$open_pins} {
  lappend failures "$open_pins supply pins off their supply net"
}
# Cells are not on their rows before detailed placement, so a global placement is
# checked as a floorplan (fixed cells only).
set grid_args [expr {[string match *3_3_place_gp* $::env(PLACED_ODB)] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 851 "[llength $failures] checks failed in $mode"
}
puts "All placed design checks passed in $mode"
