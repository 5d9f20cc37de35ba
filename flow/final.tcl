# Final report settings

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves both at zero, which stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
