# ECO settings

# The patch's nets are routed on M2 to M5, so that M6 and up, with their
# vias, stay as release 1.3 left them.
set eco_held_layers M6-M7
