# Top final database, with the router's check and timing on extracted wires

source $::env(TOP_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(TOP_OUT)

source flow/top/corners.tcl
read_db $out/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)

check_placement -verbose
check_routed_rules $out/6_final_drc.rpt

# The database and its DEF are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

extract_for_timing $::env(KIT)/rcx_patterns.rules
set report $out/6_final.rpt
source flow/top/report.tcl
