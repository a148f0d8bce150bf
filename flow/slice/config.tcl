# Lane slice layout settings, by stage

set design opc_slice

# Floorplan. The first synthesis gave 3,515 um2 of cells; with 30% for scan,
# the clock tree and repair, and 2,950 um2 of macros, 62% needs 12,150 um2.
# The macro row of four 27.72 um pairs then sets a core of 111 um square.
# The first routed slice, 412 rows tall, came out at 61.3%, so the core was
# cut by six rows to 406, which routed at 62.1%.
set site asap7sc7p5t
set core_width 111.078
set core_height 109.620
set core_margin 1.080
set macro_channel 10.700
set macro_halo 1.000
set table_gap 8.000
set max_plain_channel 12.000
set target_utilization 62
# Placed utilization must leave room for the tree and repair, yet not fall
# so low that the outline is plainly too large.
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
# Capacity kept back on every signal layer in global routing
set routing_adjustment 0.25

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

# Placement. The fanout bound makes repair build the buffer tree on scan_en.
# Every output port gets its own buffer of this size, which drives the top's
# wire to its port buffers, and every input a small one.
set place_density 0.68
set max_fanout 24
set input_buffer BUFx2_ASAP7_75t_R
set output_buffer BUFx4_ASAP7_75t_R

# Clock tree. The macros' clock pins are taken off their gates while the
# tree is built, and their gates become leaves of the register tree.
set min_clock_layer M4
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 24
set clock_max_slew 45
set macro_clock_pins {clk rclk wclk}
set macro_clock_gate ICGx4_ASAP7_75t_R

# Repair after the tree, in ps. Hold keeps a margin for the top's flat
# timing, which reads the router's parasitics: on release 1.1 it read the
# slice's hold paths 0.7 ps worse to 2.1 ps better than the slice's own
# sign-off, and within 0.07 ps of it on the same parasitics.
set setup_margin 10
set hold_margin 6

# Hold repair takes the kit's delay cells of RVT, which give about twice
# the delay per area of BUFx2 and BUFx4 at both corners. The platform's
# dont-use pattern *xp* bars them with the weak fractional-drive cells, so
# they are freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set routed_area_per_period 20
# Share of the slew limit, in percent, kept in hand after the last hold repair
set slew_margin 10

# Finish
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set netlist_physical_cells {TAPCELL_* FILLER* DECAP*}

# ECO spare modules (the specification's Floorplan, ECO spare cells): one
# cell for each kind of late fix, of the slice's commonest function for it,
# flip-flops by their share of the logic cells, and a low and a high tie.
# The stage places the fewest modules that leave every register within the
# aim, which keeps room under the 20 um limit for legalization and the
# registers' later moves.
set spare_module_cells {SDFHx1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 OA332x1_ASAP7_75t_R 1}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_registers {^(DFF|SDF)}
set spare_reach_aim 16
