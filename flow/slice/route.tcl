# Slice detailed route

source $::env(SLICE_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(SLICE_OUT)

source flow/slice/read_cells.tcl
read_slice_lefs
read_db $out/6_2_global_route.odb
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer \
  -output_drc $out/6_3_route_drc.rpt -droute_end_iter 64 -verbose 1
check_routed_wiring

write_db $out/6_3_route.odb
write_def $out/6_3_route.def
