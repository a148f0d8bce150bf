# ECO routing: the patch wired into the base top's routed database, and the
# changed nets routed again incrementally

source $::env(TOP_CONFIG)
source flow/eco/config.tcl
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_db $base/6_final.odb

# The routing layers stay those of the base, since a lower top layer would
# have the router route every net with wires above it anew. The layers over
# the patch's are taken out of the global router's capacity instead.
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $eco_held_layers 1.0
global_route -start_incremental
source flow/eco/rewire.tcl

foreach name [split [string trim [read [open $out/eco/changed_nets.txt]]] \n] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/6_2_route_drc.rpt -verbose 1

write_db $out/6_2_route.odb
write_def $out/6_2_route.def
