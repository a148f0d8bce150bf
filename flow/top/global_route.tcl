# Top global route, with repair on its wires, judged for overflow and timing before detailed routing

source $::env(TOP_CONFIG)
source flow/top/long_axis_margin.tcl
source $::env(ROUTER_STEPS)
set out $::env(TOP_OUT)

source flow/top/corners.tcl
read_db $out/5_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
hold_long_axis_margin $long_axis_margin
source $::env(KIT_RC)

set_dont_use $::env(TOP_DONT_USE)
reserve_hold_cells [get_lib_cells $hold_cells]
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $route_adjustment

global_route -congestion_report_file $out/5_2_grt_congestion.rpt -verbose

# Setup repair on the routes; new cells are routed at the end of the
# session. Hold waits for extracted wires, because the routes' estimate of
# the clock nets called for over 30,000 hold buffers where the tree stage
# had needed 11,000, and they crowded the strips.
estimate_parasitics -global_routing
global_route -start_incremental
set repair_checks -setup
# Setup first on the tree stage's buffering. With the design repair first,
# it cut about 2,000 wires that the routes had made longer into chains of
# the smallest buffers; the setup repair then took out 2,700 buffers and
# rebuffered, ended 145 ps short when timed in full, and was taken back
# (the first trial of R9, -151 ps on the dispatch paths to slices 0 and 7;
# R8 had ended well by chance). Setup repair ahead of it ended at +23.8 ps.
repair_timing {*}$repair_checks -setup_margin $setup_margin -hold_margin $hold_margin
source flow/top/repair.tcl
source flow/top/fence.tcl
hold_fence_buffers [ord::get_db_block] west_end
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
set report $out/5_2_grt.rpt
source flow/top/report.tcl

write_db $out/5_2_grt.odb
write_def $out/5_2_grt.def
