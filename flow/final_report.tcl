# Final report

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out and
# without which the drop analysis stops (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
