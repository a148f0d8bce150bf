# Timing of one sign-off mode on the final top at one corner, with extracted
# parasitics, in a session of its own

source $::env(TOP_CONFIG)
set out $::env(TOP_OUT)
set mode $::env(TOP_MODE)
set corner $::env(VIEW_CORNER)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs $corner
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/opc_top_$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics are read back after the constraints, whose loads would
# otherwise be timed wrongly.
set parasitics $out/route_timing_${mode}_$corner.spef
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
file delete $parasitics

set report $out/6_final_${mode}_$corner.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# The mode's constraints as the integrator reads them, with the port
# budgets resolved against this tree
if {$corner eq "ss"} {
  write_sdc $out/${design}_$mode.sdc
}
