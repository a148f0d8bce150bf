# ECO routing in a scratch session: the changed nets alone, with every
# other wire near them held as special wiring and the top layer at the
# patch's own

source $::env(TOP_CONFIG)
source flow/eco/config.tcl
set out $::env(ECO_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_def $out/eco/held.def

set_routing_layers -signal $eco_min_signal_layer-$eco_max_signal_layer \
  -clock $eco_min_clock_layer-$eco_max_signal_layer
global_route -verbose
detailed_route -output_drc $out/eco/held_drc.rpt -verbose 1
write_def $out/eco/held_routed.def
