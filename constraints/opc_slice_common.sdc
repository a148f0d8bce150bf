# Clock, derates, port groups and loads of opc_slice

create_clock -name core_clk -period $core_period [get_ports clk]

# Setup uncertainty is 3% of the period, rounded up to the next picosecond.
set_clock_uncertainty -setup [expr {ceil(0.03 * $core_period)}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/opc_derate.sdc
# The register and table macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Port groups
set north_inputs [get_ports {rst_n test_mode wb_* rd_* xb_* dsp_* tbl_valid tbl_req tbl_we tbl_addr* tbl_wdata* bist_mode bist_clr bist_we bist_re bist_addr* bist_wdata* bist_wmask* bist_rexp*}]
set north_outputs [get_ports {tbl_rdata* bist_fail* rst_done}]
set south_outputs [get_ports {opd_* sfu_*}]
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]

# Loads
set_load 4 $north_outputs
set_load 4 $south_outputs
set_load 10 $scan_outputs
