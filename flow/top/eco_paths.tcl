# Endpoints of the routed top that meet setup at the slow corner by less
# than the ECO's aim, and the input ports' hold buffers that this corner
# lets go, found in a session with that corner alone

source $::env(TOP_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(TOP_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ss
read_db $out/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
extract_for_timing $::env(KIT)/rcx_patterns.rules

set table [open $out/eco_endpoints.tsv w]
puts $table "endpoint\tsetup_slack"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_setup_aim] {
  puts $table "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
}
close $table

# Hold buffers behind the input ports, taken out here one at a time while
# each keeps the hold margin at this corner, largest surplus first. The
# database is not written: the list bounds what the fast corner's recovery
# in eco.tcl may take out, and any part of a set that keeps hold here keeps
# it too.
source flow/hold_recovery.tcl
set block [ord::get_db_block]
set ranked {}
foreach name [input_hold_buffers $block] {
  set surplus [hold_surplus $name]
  if {$surplus >= $hold_margin} {
    lappend ranked [list $surplus $name]
  }
}
set list [open $out/eco_input_slow.txt w]
set removable 0
foreach candidate [lsort -real -decreasing -index 0 $ranked] {
  set name [lindex $candidate 1]
  if {[$block findInst $name] eq "NULL" || [hold_surplus $name] < $hold_margin} {
    continue
  }
  take_out_hold_buffer $name
  puts $list $name
  incr removable
}
close $list
puts "Slow corner: $removable hold buffers behind input ports may go"
