# opc_slice, scan shift at 200 MHz

set core_period 5000
source constraints/opc_slice_common.sdc

# Test logic in shift
# Test mode high holds the macro enables low, so shifting never writes a macro.
set_case_analysis 1 [get_ports test_mode]
# Scan enable high puts every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]

# Port budgets
# In shift every port gets 40% of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set shift_budget [expr {0.4 * $core_period}]
foreach ports [list $north_inputs $scan_inputs] {
  set_input_delay {*}$core -max $shift_budget $ports
  set_input_delay {*}$core -min 0 $ports
}
foreach ports [list $north_outputs $south_outputs $scan_outputs] {
  set_output_delay {*}$core -max $shift_budget $ports
  set_output_delay {*}$core -min 0 $ports
}
