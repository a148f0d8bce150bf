# Slice clock tree on core_clk, then setup and hold repair at both corners

source $::env(SLICE_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(SLICE_OUT)

source flow/slice/read_cells.tcl
read_slice_lefs
define_corners ss ff
read_slice_libs ss -corner ss
read_slice_libs ff -corner ff
read_db $out/5_spares.odb
read_sdc $::env(SLICE_SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
reserve_hold_cells [get_lib_cells $hold_cells]
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire estimate is nearly three times M5's resistance,
# which the tree is routed on, and would make the tree deeper than it needs.
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins off the tree
#
# Each macro clock comes from its own clock gate. Left in place, the tree
# builder would put the macros on a tree of their own and clock them far
# ahead of the registers, so the pins are taken off their gates here and the
# gates become plain leaves of the register tree. They go back after it.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getName] ni $macro_clock_pins} {
      continue
    }
    lappend macro_clocks [list $pin $net]
    $pin disconnect
  }
}
puts "Took [llength $macro_clocks] macro clock pins off their gates"

# A macro's clock pin loads its gate with about 26 fF, which the smallest
# gate drives with a 390 ps edge, so gates that clock a macro are sized up.
set db [ord::get_db]
foreach entry $macro_clocks {
  set net [lindex $entry 1]
  foreach pin [$net getITerms] {
    set gate [$pin getInst]
    if {[$pin isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      $gate swapMaster [$db findMaster $macro_clock_gate]
    }
  }
}

# Tree
set_max_transition -clock_path $clock_max_slew [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size

# Timing repair must not trade the tree's balance for slack, because the
# port registers have to stay near the mean arrival that the port budgets
# count from.
set tree_buffers {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getType] eq "CORE"} {
      lappend tree_buffers [[$pin getInst] getName]
    }
  }
}
set_dont_touch [get_cells $tree_buffers]

foreach entry $macro_clocks {
  lassign $entry pin net
  $pin connect $net
}

set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Setup under both values of test_mode, as in placement.
repair_design
repair_timing -setup -setup_margin $setup_margin
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin

# Hold in each state of the test pins that a sign-off mode holds: capture,
# then shift, where the scan paths from QN to SI are timed, then functional.
# Left free instead, the pins would be timed as data, and hold repair would
# pad the scan enable's tree until it missed setup by a cycle.
repair_timing_to_margin -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing_to_margin -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing_to_margin -hold -hold_margin $hold_margin

# Hold padding on the input ports can overshoot into their setup window,
# which is narrow, so setup is repaired once more and hold checked again.
repair_timing -setup -setup_margin $setup_margin
repair_timing_to_margin -hold -hold_margin $hold_margin

# Buffers that a later pass made redundant go again, since each pass pads
# its own setting's paths and a buffer put in for one can end past the
# margin once another pass has padded a shared stretch. Hold is then
# repaired once more in each setting for any path the removals took below
# the margin.
source flow/hold_recovery.tcl
recover_hold_buffers $hold_margin
estimate_parasitics -placement
foreach setting {{1 0} {1 1} {0 0}} {
  set_case_analysis [lindex $setting 0] [get_ports test_mode]
  set_case_analysis [lindex $setting 1] [get_ports scan_en]
  repair_timing_to_margin -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

# Reports at both corners
estimate_parasitics -placement
set report $out/6_1_cts.rpt
report_clock_skew > $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $out/6_1_cts.odb
write_def $out/6_1_cts.def
