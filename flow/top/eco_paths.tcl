# Endpoints of the routed top that meet setup at the slow corner by less
# than the ECO's aim, found in a session with that corner alone

source $::env(TOP_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(TOP_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ss
read_db $out/5_4_repair.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
extract_for_timing $::env(KIT)/rcx_patterns.rules

set table [open $out/eco_endpoints.tsv w]
puts $table "endpoint\tsetup_slack"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_setup_aim] {
  puts $table "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
}
close $table
