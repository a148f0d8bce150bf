# opc_top, functional mode

set core_period 833
set fabric_period 2000
source constraints/opc_top_common.sdc

# Test logic idle
# Test mode low keeps the macros and their read-data registers on the functional path.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk hclk tck}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]

source constraints/opc_top_ports.sdc
