# ECO settings

# The patch's nets are routed on M2 to M5, clocks on M4 and M5, so that
# M6 and up, with their vias, stay as release 1.3 left them.
set eco_min_signal_layer M2
set eco_max_signal_layer M5
set eco_min_clock_layer M4
