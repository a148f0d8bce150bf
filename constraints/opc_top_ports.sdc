# Port budgets of opc_top at the functional clock rates, in ps from the mean clock arrival

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set jtag [at_mean_arrival tck]

# Resets
set_input_delay {*}$core 0 $core_reset
set_input_delay {*}$fabric -max 1000 $fabric_reset
set_input_delay {*}$fabric -min 0 $fabric_reset

# Issue
set_input_delay {*}$core -max 375 $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs
set_output_delay {*}$core -max 335 $issue_outputs
set_output_delay {*}$core -min 0 $issue_outputs

# Writeback
set_input_delay {*}$core -max 415 $writeback_inputs
set_input_delay {*}$core -min 0 $writeback_inputs
set_output_delay {*}$core -max 335 $writeback_outputs
set_output_delay {*}$core -min 0 $writeback_outputs

# Operands and special-function results
set_output_delay {*}$core -max 335 $operand_outputs
set_output_delay {*}$core -min 0 $operand_outputs

# AHB-Lite
set_input_delay {*}$fabric -max 1000 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1000 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# JTAG
set_input_delay {*}$jtag -max 5000 $jtag_inputs
set_input_delay {*}$jtag -min 0 $jtag_inputs
set_output_delay {*}$jtag -max 5000 $jtag_outputs
set_output_delay {*}$jtag -min 0 $jtag_outputs

# Scan and test mode
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$core -max 375 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
