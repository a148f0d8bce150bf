# Timing of one sign-off mode on the routed slice at one corner, with
# extracted parasitics

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)
set mode $::env(SLICE_MODE)
set corner $::env(VIEW_CORNER)

source flow/slice/read_cells.tcl
read_slice_lefs
read_slice_libs $corner
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/opc_slice_$mode.sdc
set_propagated_clock [all_clocks]

set parasitics $out/route_timing_${mode}_$corner.spef
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
file delete $parasitics

set report $out/6_final_${mode}_$corner.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# The mode's constraints for the integrator, with the port budgets resolved
# against this layout's clock tree
if {$corner eq "ss"} {
  write_sdc $out/${design}_$mode.sdc
}
