# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower straps on M5 and M6
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Space the M7 straps 20 um apart for each net. An SRAM's current climbs through M5 and
# runs along M6 to the nearest M7 strap, and at 40 um that path alone would take half
# of the drop budget.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 20 -offset 4

# Wide straps on M8 and M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 16 -offset 3
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 40 -offset 10

# Vias between the layers. The default V6 and V8 arrays break the deck's cut spacing,
# so those two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps across each SRAM's M4 supply rails, up to the core's M6
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
