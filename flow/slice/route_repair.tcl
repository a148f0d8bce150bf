# Hold repair on the routed slice at the fast corner

source $::env(SLICE_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(SLICE_OUT)

# The fast corner alone, as sign-off times hold. Global route's repair
# stops at the margin on its estimates, and the extracted routes then
# took up to 4 ps of it (u_xbar.op_pin[8], +2.5 routed).
# Every net is extracted exactly: with the repair's default, which prices
# only nets near the worst slack exactly, it padded paths that the views
# then read up to 0.5 ps past the margin.
source flow/slice/read_cells.tcl
read_slice_lefs
read_slice_libs ff
read_db $out/6_4_recover.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
reserve_hold_cells [get_lib_cells $hold_cells]

# Extracted wires, routed again after each round, in the same states of
# the test pins as the earlier hold passes: capture, shift, functional
foreach setting {{1 0} {1 1} {0 0}} {
  lassign $setting test_mode scan_en
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_en [get_ports scan_en]
  repair_routed_paths $setup_margin $hold_margin $routed_area_per_period \
    "-ext_model_file $::env(KIT)/rcx_patterns.rules" "-output_drc $out/6_4_repair_drc.rpt" 1
}
check_routed_wiring

write_db $out/6_4_repair.odb
write_def $out/6_4_repair.def
