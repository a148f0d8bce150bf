# Port budgets of opc_slice at the core clock, in ps from the mean clock arrival

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# North: grants, dispatch, writeback, table and BIST commands
set_input_delay {*}$core -max 580 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 550 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# South: operands and special-function results
set_output_delay {*}$core -max 450 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# Scan
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
