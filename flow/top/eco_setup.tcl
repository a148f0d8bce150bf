# Routed ECO, second step: setup repair at the slow corner alone on the
# extracted wires, with hold left to the fast corner's step before it

source $::env(TOP_CONFIG)
source flow/top/long_axis_margin.tcl
source $::env(ROUTER_STEPS)
set out $::env(TOP_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ss
read_db $out/5_4_eco_repair.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
hold_long_axis_margin $long_axis_margin
source $::env(KIT_RC)

# Hold repair also gives existing buffers the kit's delay cells, keeping
# their names. Barred here as dont-use, such a cell was sized back to a
# plain buffer for a setup gain: load_slew28512 on scan_in[7]'s path
# (HB2xp67 to BUFx2) took 22 ps of hold at FF and left the path at
# -6.7 ps. Reserved for hold, their size is left alone.
set_dont_use $::env(TOP_DONT_USE)
reserve_hold_cells [get_lib_cells $hold_cells]
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
repair_routed_setup $routed_setup_margin $routed_area_per_period \
  "-ext_model_file $::env(KIT)/rcx_patterns.rules" "-output_drc $out/5_4_eco_drc.rpt"

write_db $out/5_4_eco.odb
write_def $out/5_4_eco.def
