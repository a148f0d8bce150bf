# opc_slice, at-speed capture (launch on capture)

set core_period 833
source constraints/opc_slice_common.sdc

# Test logic in capture
# Test mode high holds the macro enables low and loads the read-data registers from the folded macro inputs.
set_case_analysis 1 [get_ports test_mode]
# Scan enable low: launch and capture go through the functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]

source constraints/opc_slice_ports.sdc
