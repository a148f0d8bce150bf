# Slice global route, with setup and hold repair on the routed estimates

source $::env(SLICE_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(SLICE_OUT)

source flow/slice/read_cells.tcl
read_slice_lefs
define_corners ss ff
read_slice_libs ss -corner ss
read_slice_libs ff -corner ff
read_db $out/6_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
reserve_hold_cells [get_lib_cells $hold_cells]
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $routing_adjustment

# Route
global_route -congestion_report_file $out/6_2_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair, in the same states of the test pins as after the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
repair_timing_to_margin -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing_to_margin -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing_to_margin -hold -hold_margin $hold_margin

# Hold padding on the input ports can overshoot into their setup window,
# which is narrow, so setup is repaired once more and hold checked again.
repair_timing -setup -setup_margin $setup_margin
repair_timing_to_margin -hold -hold_margin $hold_margin

# Hold repair sizes its buffers for delay, not for the load behind them, and
# one that took over a macro's write-mask net left a 0.35 ns edge at SS. Slew
# is therefore repaired after it, with some margin for the detailed routes,
# and hold is padded again where the larger driver took it. The test pins
# are freed for this pass, because a net held constant shows no edge, and
# the scan enable's tree still switches in shift.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing_to_margin -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Repaired cells get their routes
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/6_2_congestion.rpt
estimate_parasitics -global_routing

set report $out/6_2_global_route.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_guides $out/6_2_global_route.guide
write_db $out/6_2_global_route.odb
write_def $out/6_2_global_route.def
