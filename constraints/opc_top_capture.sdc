# opc_top, at-speed capture (launch on capture)

set core_period 833
set fabric_period 2000
source constraints/opc_top_common.sdc

# Test logic in capture
# Test mode high holds the macro enables low and loads the read-data registers from the folded macro inputs.
set_case_analysis 1 [get_ports test_mode]
# Scan enable low: launch and capture go through the functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk hclk tck}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]

source constraints/opc_top_ports.sdc

# Fabric reset in capture
# test_mode makes hresetn itself the reset of the AHB-Lite slave's flops,
# whose synchronizer is off the chains, so in capture it is a test input
# that the tester drives, and it takes the scan ports' budget of 40% of the
# clock that times it rather than the bus's.
set_input_delay {*}$fabric -max [expr {0.4 * $fabric_period}] $fabric_reset
