# Hold repair on the routed top at the fast corner, once the leaves' swaps
# are in, and again once the ECO has taken out the hold buffers that it
# judged surplus

source $::env(TOP_CONFIG)
source flow/top/long_axis_margin.tcl
source $::env(ROUTER_STEPS)
set out $::env(TOP_OUT)

# The fast corner alone, as sign-off times hold. With the slow corner in
# the same session, the fast corner's hold read about 3 ps better than
# alone (scan_in[7] to u_wb_stage_6.w0_data[0], +5.1 against +2.1), so
# the repair stopped short of its margin as sign-off reads it.
source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ff
read_db $out/$::env(REPAIR_FROM).odb
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so the wires are
# extracted first, as sign-off has them. Read before the wires, the
# constraints took a register 14.5 ps past the mean, and the inputs' hold
# read that much better here than in sign-off.
set parasitics $out/$::env(REPAIR_TO)_reference.spef
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
file delete $parasitics
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
hold_long_axis_margin $long_axis_margin
source $::env(KIT_RC)
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Extracted wires, routed again after each round. The swaps move leaves by
# a few ps either way, so hold is repaired after them, and only at the
# ends that miss the margin. Setup at the slow corner follows in its own
# session. The top has over four times its cell area free, so a
# picosecond is priced higher than the default, which stopped 21 ps short.
set_dont_use $::env(TOP_DONT_USE)
reserve_hold_cells [get_lib_cells $hold_cells]
repair_routed_paths $routed_setup_margin $routed_hold_margin $routed_area_per_period \
  "-ext_model_file $::env(KIT)/rcx_patterns.rules" "-output_drc $out/$::env(REPAIR_TO)_drc.rpt" \
  $::env(REPAIR_EXACT)

write_db $out/$::env(REPAIR_TO).odb
write_def $out/$::env(REPAIR_TO).def
