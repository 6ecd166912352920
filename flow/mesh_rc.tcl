# the platform leaves M8 and M9 without resistance, which stops the grid's drop analysis, so they
# take the values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
