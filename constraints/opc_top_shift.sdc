# opc_top, scan shift at 200 MHz

set core_period 5000
set fabric_period 5000
source constraints/opc_top_common.sdc

# Test logic in shift
# Test mode high holds the macro enables low, so shifting never writes a macro.
set_case_analysis 1 [get_ports test_mode]
# Scan enable high puts every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk hclk tck}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set jtag [at_mean_arrival tck]

# Resets
set_input_delay {*}$core 0 $core_reset
set_input_delay {*}$fabric -max [expr {0.4 * $fabric_period}] $fabric_reset
set_input_delay {*}$fabric -min 0 $fabric_reset

# In shift every other port but JTAG gets 40% of the clock that times it.
set core_budget [expr {0.4 * $core_period}]
set fabric_budget [expr {0.4 * $fabric_period}]

foreach ports [list $issue_inputs $writeback_inputs $scan_inputs $test_inputs] {
  set_input_delay {*}$core -max $core_budget $ports
  set_input_delay {*}$core -min 0 $ports
}
foreach ports [list $issue_outputs $writeback_outputs $operand_outputs $scan_outputs] {
  set_output_delay {*}$core -max $core_budget $ports
  set_output_delay {*}$core -min 0 $ports
}

set_input_delay {*}$fabric -max $fabric_budget $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max $fabric_budget $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

set_input_delay {*}$jtag -max 5000 $jtag_inputs
set_input_delay {*}$jtag -min 0 $jtag_inputs
set_output_delay {*}$jtag -max 5000 $jtag_outputs
set_output_delay {*}$jtag -min 0 $jtag_outputs
