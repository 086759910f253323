# After global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release the fronthaul stages, so that legalization and repair may move them
set released 0
foreach inst [$block getInsts] {
  if {[regexp {^u_fh_stage_[01][./]} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 871 "Released $released fronthaul stage cells"

# Buffer scan_en by hand, because buffer_ports skips inputs under case analysis and
# every mode holds scan_en at a constant.
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -location $location \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Connect the supply pins of the buffers added since the power grid
global_connect
