# Layout steps that use the router's own commands and options
#
# The layout scripts outside this folder keep to OpenROAD's commands and
# variables. Where a step needs a command or an option that OpenROAD's help
# does not list, the scripts call one of these procedures, named for the
# step, and pass their own settings as arguments. Another router replaces
# the bodies here. The make include exports this file's path as
# ROUTER_STEPS, and a script that calls a step sources it.

# Parasitics of a routed database for timing and repair: the router's
# extraction in its timing form (coupling kept as its delay calculation
# reads it). RULES is the kit's extraction rules file.
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Clock tree with a bound on the skew that the builder may spend on timing.
# ARGS are OpenROAD's clock_tree_synthesis options; MAX_SKEW in ps.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Setup and hold repair on the routed database, extracted and routed again
# after each round. Hold repair pads only the ends that miss the margin. AREA_PER_PERIOD prices a picosecond of slack in cell
# area; EXTRACT_ARGS and ROUTE_ARGS pass OpenROAD options of extraction and
# detailed routing. With EXACT set, every net is extracted as exactly as a
# written parasitics file is, not only those near the worst slack.
proc repair_routed_paths {setup_margin hold_margin area_per_period extract_args route_args {exact 0}} {
  set_opt_config -area_per_period $area_per_period
  if {$exact} {
    lappend extract_args -exact
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args -hold_missed_only -extract_args $extract_args -route_args $route_args
}

# Timing repair that pads only the ends that miss the hold margin. By
# default the router's hold repair also keeps slack in hand at ends that
# already meet it, which put thousands of hold buffers on port inputs and
# slice outputs with tens of ps to spare. ARGS are OpenROAD's repair_timing
# options.
proc repair_timing_to_margin {args} {
  if {"-setup" in $args && "-hold" ni $args} {
    repair_timing {*}$args
  } else {
    repair_timing {*}$args -hold_missed_only
  }
}

# Cells that hold repair alone may use, freed from the dont-use list;
# later steps leave their size alone but may take them out.
proc reserve_hold_cells {cells} {
  unset_dont_use $cells
  set_hold_only $cells
}

# Setup repair alone on the routed database, taking every gain, however
# small, in each round.
proc repair_routed_setup {setup_margin area_per_period extract_args route_args} {
  set_opt_config -area_per_period $area_per_period
  repair_routed_timing -skip_hold -all_gains -setup_margin $setup_margin \
    -extract_args $extract_args -route_args $route_args
}

# Wiring check of a routed database by metal alone (opens, dead ends,
# rings, joints); lists the faults and returns their count.
proc check_routed_wiring {} {
  return [check_wiring]
}

# Design rule check of the routed database, without routing: writes the
# markers to DRC_FILE.
proc check_routed_rules {drc_file} {
  detailed_route -check_only -output_drc $drc_file
}

# Switching activity of the nets under SCOPE from a VCD, counted between
# BEGIN and END in the VCD's own time steps.
proc read_activity_window {scope begin end vcd} {
  read_vcd -scope $scope -nets -begin_time $begin -end_time $end $vcd
}
