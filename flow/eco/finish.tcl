# ECO final database and netlist, with the router's rule check

source $::env(TOP_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(ECO_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_db $out/6_2_route.odb

check_placement -verbose
check_routed_rules $out/6_final_drc.rpt

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
