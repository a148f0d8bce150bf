# Clocks, crossings, derates, port groups and loads of opc_top

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]

# Setup uncertainty is 3% of each period, rounded up to the next picosecond.
set_clock_uncertainty -setup [expr {ceil(0.03 * $core_period)}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(0.03 * $fabric_period)}] [get_clocks fabric_clk]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk tck}]

source constraints/opc_derate.sdc

# Crossings
# Every crossing out of the core domain ends in a synchronizer or a held
# handshake word, so it is bounded at one core period instead of timed.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {fabric_clk tck}]
# The synchronizers absorb any hold violation on core crossings.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {fabric_clk tck}]
# AHB-Lite requests enter the core through a request/acknowledge handshake.
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The handshake synchronizer absorbs any hold violation on these paths.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# TAP updates (BIST start) enter the core through a synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# The synchronizer absorbs any hold violation on TAP updates.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# Resets
# rst_n is asserted asynchronously and released through a reset
# synchronizer, so it gets the crossing bound instead of a budget. Its
# input delay is zero, so that the bound counts from the pin.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# Removal at the synchronizer is covered by its second stage.
set_false_path -hold -from [get_ports rst_n]
# hresetn may fall at any moment, and its fall clears the AHB-Lite slave's
# state and response flops and the fabric reset synchronizer at once. The bus
# releases it synchronously to hclk, as AHB has it, so the release is timed
# as a fabric_clk input with the AHB-Lite budget (see the ports): recovery
# and removal at those flops, and setup and hold where test_mode passes it
# on as the fabric reset.

# Port groups
set issue_inputs [get_ports {iss_valid iss_mask* iss_kind* iss_func* iss_src* iss_dst* iss_tag*}]
set issue_outputs [get_ports {iss_ready iss_rd_*}]
set writeback_inputs [get_ports {wb_valid wb_wide wb_dst* wb_mask* wb_data*}]
set writeback_outputs [get_ports wb_ready]
set operand_outputs [get_ports {opd_* sfu_*}]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set jtag_inputs [get_ports {tdi tms trst_n}]
set jtag_outputs [get_ports tdo]
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set test_inputs [get_ports test_mode]
set core_reset [get_ports rst_n]
set fabric_reset [get_ports hresetn]

# Loads
set_load 4 $issue_outputs
set_load 4 $writeback_outputs
set_load 4 $operand_outputs
set_load 10 $bus_outputs
set_load 10 $jtag_outputs
set_load 10 $scan_outputs
