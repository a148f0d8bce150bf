# Flat timing of the top and its slices, one mode at one corner a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set slices $::env(FLAT_SLICES)

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier opc_top

# Parasitics of the top, then of each slice copy
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Port budgets count from the mean clock arrival at the registers, which
# the constraints find only once they are told that the tree is built.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
# The macros have a typical view only, so they take twice the standard
# derate, as the slice's own constraints give them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Clocks
# Before the top's tree exists, the top's registers and port budgets take the
# slices' mean clock arrival as their latency, since that tree will be
# balanced to it, and each slice register keeps its own offset from it. One
# arrival serves setup and hold, because an ideal latency gets no pessimism
# removal and the derate's spread would count twice inside a slice.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {$::env(FLAT_CLOCKS) eq "slices"} {
  set arrivals [open $::env(FLAT_LATENCY)]
  set rows [split [string trim [read $arrivals]] \n]
  close $arrivals
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [lindex $row 1]}]
  }
  set mean [expr {$sum / [llength $rows]}]
  set_clock_latency -source $mean [get_clocks core_clk]
  foreach row $rows {
    lassign $row pin late
    foreach slice $slices {
      set_clock_latency [expr {$late - $mean}] [get_pins $slice/$pin]
    }
  }
  puts "FLAT slices' mean clock arrival [format %.1f $mean] ps, taken as the top's"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "FLAT $mode $corner setup [format %.1f $setup] hold [format %.1f $hold]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

# Clock arrivals at the registers of both levels, in the functional mode:
# each level's mean and skew, and how far the registers on the block's
# core-clock port paths lie from the common mean, which the port budgets
# count from
if {$mode eq "func" && $::env(FLAT_CLOCKS) eq "propagated"} {
  set found [::clock_arrival::sinks core_clk]
  set arrivals [dict get $found [lindex [dict keys $found] 0]]
  set levels [dict create top {} slice {}]
  dict for {pin time} $arrivals {
    dict lappend levels [expr {[string match u_slice_* [get_full_name $pin]] ? "slice" : "top"}] $time
  }
  set all [dict values $arrivals]
  set common [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  foreach level {top slice} {
    set times [dict get $levels $level]
    puts [format "FLATCLOCK %s %s registers %d mean %.1f skew %.1f" $corner $level [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  puts [format "FLATCLOCK %s common registers %d mean %.1f" $corner [llength $all] $common]

  set port_inputs [get_ports {iss_valid iss_mask* iss_kind* iss_func* iss_src* iss_dst* iss_tag* wb_valid wb_wide wb_dst* wb_mask* wb_data*}]
  set port_outputs [get_ports {iss_ready iss_rd_* wb_ready opd_* sfu_*}]
  set port_registers [dict create]
  foreach pin [get_fanout -from $port_inputs -endpoints_only] {
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "input"} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to $port_outputs -startpoints_only] {
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "input"} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set worst 0.0
  set worst_pin ""
  set counted 0
  dict for {pin time} $arrivals {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $cell]} {
      continue
    }
    incr counted
    if {abs($time - $common) > abs($worst)} {
      set worst [expr {$time - $common}]
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "FLATSPREAD %s registers %d worst %.1f at %s" $corner $counted $worst $worst_pin]
}
