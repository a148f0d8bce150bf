# Repair in each set of constraints: functional (which BIST and TAP mode
# share), then capture with test_mode high, then shift with scan_en high,
# where only hold matters at 200 MHz. The functional case closes the
# sequence, so that it is what later reports show. $repair_checks names
# the checks, -setup alone or -setup -hold.

repair_design
repair_timing_to_margin {*}$repair_checks -setup_margin $setup_margin -hold_margin $hold_margin

set_case_analysis 1 [get_ports test_mode]
repair_timing_to_margin {*}$repair_checks -setup_margin $setup_margin -hold_margin $hold_margin

if {"-hold" in $repair_checks} {
  set_case_analysis 1 [get_ports scan_en]
  repair_timing_to_margin -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
}

set_case_analysis 0 [get_ports test_mode]
repair_timing_to_margin {*}$repair_checks -setup_margin $setup_margin -hold_margin $hold_margin
