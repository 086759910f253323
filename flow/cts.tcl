# Clock tree preparation

set block [ord::get_db_block]

# Give every tied input a tie cell of its own. Kept hierarchy stops constants at the
# register file's ports, and three ties there drive 1,025 inputs each, which the
# floorplan's tie repair leaves whole.
foreach {cell port} $::env(TIE_CELL_PINS) {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Buffer the scan enable as a tree. Every mode holds it constant, so repair skips
# it, and its 9,000 loads on the port buffer crowd the routing along the south edge.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# Estimate clock wires on M5, which has under half the resistance of the platform's figure
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the SRAM clock pins off their net, so that the tree builder does not put the
# SRAMs on a macro tree of their own, clocked well before the registers beside them.
# post_cts.tcl gives each pin a buffer of its own on the register tree.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 701 "[$inst getName]/clk is on no net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 702 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"
if {[llength $::sram_clock_pins] != 6} {
  utl::error FLW 703 "expected 6 SRAM clock pins, found [llength $::sram_clock_pins]"
}
