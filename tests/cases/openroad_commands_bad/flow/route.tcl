# Bad case of the OpenROAD command check: the routed repair and extraction
# as release 1.0's top scripts wrote them, with the router's own command and
# options in a layout script. The check must fail on this folder.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args "-ext_model_file rules" -route_args "-output_drc drc.rpt"
extract_parasitics -ext_model_file rules -for_timing
detailed_route -check_only -output_drc drc.rpt
