# The top's routed timing of one mode at SS, with the constraints read
# before or after the extracted parasitics

set build $::env(BUILD)
set order $::env(ORDER)
set kit $::env(FLOW_HOME)/platforms/asap7
set cells $kit/lib/NLDM

# The flow's route timing inputs
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $build/opc_slice/opc_slice.lef
foreach lib [lsort [glob $cells/asap7sc7p5t_*_{RVT,LVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $build/opc_slice/opc_slice_ss.lib
read_db $build/opc_top/6_final.odb
set ::clock_tree_built 1
cd $::env(ROOT)

# The flow's order reads the constraints first
if {$order eq "constraints_first"} {
  read_sdc constraints/opc_top_func.sdc
  set_propagated_clock [all_clocks]
}
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
if {$order eq "parasitics_first"} {
  read_sdc constraints/opc_top_func.sdc
  set_propagated_clock [all_clocks]
}

# The register that is nearest the mean now, against the one the constraints hold
set nearest [lindex [at_mean_arrival core_clk] end]
puts "mean [format %.1f [mean_clock_arrival core_clk]], nearest [get_full_name $nearest]"
foreach name [list [get_full_name $nearest] {u_bcast.ret_root_fail_q[60]$_DFF_P_/CLK}] {
  set pin [get_pins $name]
  puts [format "%s early %.1f late %.1f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts "worst setup [sta::format_time [sta::worst_slack_cmd max] 1], worst hold [sta::format_time [sta::worst_slack_cmd min] 1]"
report_checks -path_delay max -through [get_ports iss_valid] -to [get_pins {u_sched.dst_q[12]$_DFFE_PP_/D}] \
  -format full_clock_expanded -digits 1
report_checks -path_delay max -to [get_ports {opd_c[151] wb_ready}] -group_path_count 2 -fields {cap slew} -digits 1
