# Instance boxes for the layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

# Write the die, then one line for each placed instance
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set box [$inst getBBox]
  puts $out "[expr {[$master isBlock] ? "macro" : "cell"}] [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
