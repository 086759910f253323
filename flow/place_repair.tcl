# Placement timing repair

# Repair setup only. Hold waits for the clock tree, because ideal clocks would
# buffer the SRAM inputs for skew that the tree does not have.
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 881 "Placement violations after repair: [check_placement -verbose]"

# Connect the supply pins of the cells that repair added since global placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
