# Top layout settings, by stage

set design opc_top
set slices 8

# Floorplan
set site asap7sc7p5t
set core_margin 0.540
set west_end_width 40.0
set south_strip_height 6.0
set north_strip_height 24.0
set east_end_width 2.0
set slice_gap 4.0
set slice_halo 2.0
set west_end_cells u_ctrl.*
set tap_distance 25

# Pins
set pin_layer_north_south M5
set pin_layer_west M4
set pin_pitch 0.096
set north_middle_width 120.0

# Routing
set min_signal_layer M2
set max_routing_layer M7

# Power grid
set rail_width 0.018
set rail_pitch 0.540
set strap_m7_width 0.544
set strap_m7_spacing 0.448
set strap_m7_pitch 10.800
set strap_m7_offset 2.000
set strap_m8_width 1.600
set strap_m8_spacing 1.600
set strap_m8_pitch 12.500
set strap_m8_offset 3.000
set strap_m9_width 1.600
set strap_m9_spacing 1.600
set strap_m9_pitch 12.500
set strap_m9_offset 3.000
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Scan
set scan_chains 8
set scan_excluded_clocks {tck}
set scan_excluded_names {*rst_sync*}
set scan_balance_pct 2

# Placement
set place_density 0.45
set scan_enable_fanout 24
