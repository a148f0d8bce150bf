# Timing of one sign-off mode on the placed top, slow corner, ideal clocks

set out $::env(TOP_OUT)
set mode $::env(TOP_MODE)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ss
read_db $out/5_place.odb
read_sdc constraints/opc_top_$mode.sdc
source $::env(KIT_RC)
estimate_parasitics -placement

set report $out/5_place_$mode.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
check_setup -verbose >> $report
