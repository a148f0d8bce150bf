# Timing of one sign-off mode on the placed slice, slow corner, ideal clocks

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)
set mode $::env(SLICE_MODE)

source flow/slice/read_cells.tcl
read_slice_lefs
read_slice_libs ss
read_db $out/5_place.odb
read_sdc constraints/opc_slice_$mode.sdc
source $::env(KIT_RC)
estimate_parasitics -placement

set report $out/5_place_$mode.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
check_setup -verbose >> $report
