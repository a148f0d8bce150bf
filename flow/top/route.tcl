# Top fill and detailed route along the global routes

source $::env(TOP_CONFIG)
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

write_db $out/5_3_route.odb
write_def $out/5_3_route.def
