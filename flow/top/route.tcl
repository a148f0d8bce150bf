# Top fill and detailed route along the global routes

source $::env(TOP_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(TOP_OUT)

source flow/top/corners.tcl
read_db $out/5_2_grt.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)

# Decap and fill go in ahead of the route, so that it keeps clear of their
# first-metal shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $out/5_3_route_drc.rpt -verbose 1

# Setup and hold repair on extracted wires, routed again after each round.
# The top has over four times its cell area free, so a picosecond is
# priced higher than the default, which stopped 21 ps short.
set_dont_use $::env(TOP_DONT_USE)
repair_routed_paths $routed_setup_margin $routed_hold_margin $routed_area_per_period \
  "-ext_model_file $::env(KIT)/rcx_patterns.rules" "-output_drc $out/5_3_route_drc.rpt"

write_db $out/5_3_route.odb
write_def $out/5_3_route.def
