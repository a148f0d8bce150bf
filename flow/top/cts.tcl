# Top clock tree, then setup and hold repair behind it at the slow and fast corners

source $::env(TOP_CONFIG)
set out $::env(TOP_OUT)

source flow/top/corners.tcl
read_db $out/5_place.odb
read_sdc $::env(TOP_SDC)
source $::env(KIT_RC)
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $min_signal_layer-$max_routing_layer

# Clock trees. The slices are hardened blocks with trees of their own, so
# their clock pins are sinks whose insertion delay comes from their views,
# and the tree builder balances the top's registers against it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Port budgets count from the mean arrival at the top's registers, which
# exists only now, so the constraints are read again over the tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
set repair_checks {-setup -hold}
source flow/top/repair.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $out/5_1_cts.rpt
source flow/top/report.tcl

write_db $out/5_1_cts.odb
write_def $out/5_1_cts.def
