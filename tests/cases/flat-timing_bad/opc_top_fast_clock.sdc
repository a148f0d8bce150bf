# The functional constraints of the top with a core clock of 200 ps, which
# no register-to-register path of the design can meet
set core_period 200
set fabric_period 2000
source constraints/opc_top_common.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk hclk tck}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
source constraints/opc_top_ports.sdc
