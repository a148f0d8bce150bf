# Top layout settings, by stage

set design opc_top
set slices 8

# Floorplan. The north strip carries every east-west bus on its horizontal
# layers. With both broadcast and return stages it was raised from 24 to
# 30 um, which took global routing from 2,000 to 4,000 tracks of overflow
# around the middle of the row down to 450.
set site asap7sc7p5t
set core_margin 0.540
set west_end_width 40.0
set south_strip_height 6.0
set north_strip_height 30.0
set east_end_width 2.0
set slice_gap 4.0
set slice_halo 2.0
set west_end_cells u_ctrl.*
set sequential_masters {^(DFF|SDF|DHL|DLL|ICG)}
set tap_distance 25

# Pins
set pin_layer_north_south M5
set pin_layer_west M4
set pin_pitch 0.096
set north_middle_width 120.0

# Routing. Clock nets keep off M2 and M3, which the cells' pins crowd.
set min_signal_layer M2
set min_clock_layer M4
set max_routing_layer M7
set route_adjustment 0.25

# Fill: decap where it fits, plain fill in the narrow gaps, in both flavours
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Power grid. M8 and M9 take the widest strap that the deck allows, at the
# closest pitch, and the slices get M7 straps of their own. On the trial
# grid, fed from 25 um bump pads, the static drop was 1.6% with these and
# over 2% with M8 and M9 at a 9 um pitch or with the strips' M7 pitch over
# the slices.
set rail_width 0.018
set rail_pitch 0.540
set strap_m7_width 0.544
set strap_m7_spacing 0.448
set strap_m7_pitch 10.800
set strap_m7_offset 2.000
set slice_m7_width 0.544
set slice_m7_spacing 0.806
set slice_m7_pitch 2.700
set slice_m7_offset 1.000
set strap_m8_width 2.000
set strap_m8_spacing 1.000
set strap_m8_pitch 6.000
set strap_m8_offset 3.000
set strap_m9_width 2.000
set strap_m9_spacing 1.000
set strap_m9_pitch 6.000
set strap_m9_offset 3.000
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Scan
set scan_chains 8
set scan_excluded_clocks {tck}
set scan_excluded_names {*rst_sync*}
set scan_excluded_masters {DFFASRHQN*}
set scan_balance_pct 2

# Placement. The long-axis stages and the core reset synchronizer are held
# in regions of the north strip, sized from their registers' area.
set place_density 0.45
set scan_enable_fanout 24
# Scan enable tree: leaves on tiles of the row, a trunk along the north strip
set test_tile_width 60.0
set test_tile_height 50.0
set test_leaf_loads 24
set test_trunk_step 120.0
set test_leaf_buffer BUFx4f_ASAP7_75t_R
set test_trunk_buffer BUFx12f_ASAP7_75t_R
set stage_density 0.30
set stage_min_width 8.0
set ready_band 3.0
set port_buffer BUFx4_ASAP7_75t_R

# ECO spare modules, chosen as in the slice from the top's own netlist. The
# aim leaves room under the 50 um limit.
set spare_module_cells {SDFHx1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_registers {^(DFF|SDF)}
set spare_reach_aim 40

# Clock tree, in ps. Estimates take clock wires at M5's resistance, which
# the tree is routed on, rather than the platform's mean of all layers.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
# No skew on purpose: with a limit, the tree spent it and the repairs moved
# the scheduler's registers 46 ps ahead of the others, against the port
# budgets that count from the mean
set clock_max_skew 0
# Trim of the top's leaves to the slices' mean (flow/top/clock_trim.tcl):
# within a few ps on either side, with buffers whose delays at the slow
# corner step by a few ps. R8 trimmed only leaves more than 15 ps ahead,
# with one size, which left the scheduler 18 ps ahead of the reference.
set clock_trim_tolerance 4.0
# LVT only, so that every trim buffer keeps an RVT swap for the routed
# clock ECO: at release 1.2 the leaves that came out early after routing
# (by up to 18.7 ps at the slow corner) had RVT trims with nothing left to
# swap.
set clock_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_trim_max 3
# After routing, each leaf is brought within the tolerance of the slices'
# mean plus the offset by threshold-flavour swaps (flow/top/eco_clock.tcl),
# in ps. The offset is what flat timing finds the slices' registers later
# than their views give: a view counts its insertion from a clock pin with
# an ideal edge, and the top's leaves drive it with their real slew. In
# R9's first build flat timing put the slices' mean 6.1 ps after the mean
# of their clock pins plus their views' insertion, and the top's registers
# 10.1 ps ahead of the slices' registers where the top's own timing read
# 3.0 ps.
set clock_swap_tolerance 2.0
set clock_swap_offset 7.0

# Repair after the tree, in ps
set setup_margin 15
set hold_margin 8

# Hold repair takes the kit's delay cells of RVT, which give about twice
# the delay per area of BUFx2 and BUFx4 at both corners. The platform's
# dont-use pattern *xp* bars them with the weak fractional-drive cells, so
# they are freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set routed_setup_margin 5

# Setup slack that the long-axis test paths keep in every repair, in ps
set long_axis_margin 50
set routed_hold_margin 5
set routed_area_per_period 20

# Routed ECO, in ps: setup endpoints under the aim at the slow corner give
# up hold buffers down to the margin at the fast corner. Flat timing counts
# the port budgets from a register nearest the mean over both levels, which
# in R9's first build arrived 17.5 ps later than the top's own reference,
# so the aim covers endpoints that the top's own timing finds up to 40 ps
# in hand.
set eco_setup_aim 40
set eco_hold_margin 15
