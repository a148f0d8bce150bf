# Lane slice layout settings, by stage

set design opc_slice
set lanes 4

# Floorplan. The core is sized from the first synthesis, see the floorplan
# section of the specification.
set site asap7sc7p5t
set core_width 111.078
set core_height 111.240
set core_margin 1.080
set macro_channel 11.000
set macro_halo 1.000
set max_plain_channel 12.000
set target_utilization 62
set utilization_margin 12
set tap_distance 25

# Pins
set pin_layer_north_south M5
set pin_layer_west M4
set pin_pitch 0.096

# Routing
set min_routing_layer M1
set max_routing_layer M6
set min_signal_layer M2

# Power grid
set rail_width 0.018
set rail_pitch 0.540
set strap_m5_width 0.120
set strap_m5_spacing 0.072
set strap_m5_pitch 2.160
set strap_m5_offset 0.300
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 2.700
set strap_m6_offset 0.513

# Scan
set scan_chains 4
set scan_exclude {}
set scan_balance_pct 2

# Placement
set place_density 0.68
set scan_enable_fanout 24
