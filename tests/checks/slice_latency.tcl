# Clock arrival at each register of the routed slice alone, at one corner

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design opc_slice
read_spef $::env(FLAT_SLICE_SPEF)
read_sdc constraints/opc_slice_func.sdc
set_propagated_clock [all_clocks]

set out [open $::env(FLAT_LATENCY) w]
foreach pin [all_registers -clock_pins] {
  puts $out [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $out
