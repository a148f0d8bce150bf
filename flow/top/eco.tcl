# Routed ECO: hold buffers that the repair put on late paths, taken out
# where the fast corner alone shows hold slack to spare

source $::env(TOP_CONFIG)
set out $::env(TOP_OUT)

# Repair after routing times both corners in one session, where the port
# budgets of the fast corner follow the slow tree. It padded input paths
# with up to eight hold buffers that a session of the fast corner alone,
# as sign-off runs it, finds 80 ps more than hold needs, and those paths
# then missed setup at the slow corner by up to 7 ps.
source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ff
read_db $out/5_3_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

# Each late endpoint keeps at least the hold margin at the fast corner.
# Its path is timed again after each endpoint, since paths share buffers.
set table [open $out/eco_endpoints.tsv r]
gets $table
set removed 0
set touched {}
while {[gets $table line] >= 0} {
  set endpoint [lindex [split $line \t] 0]
  set target [get_pins -quiet $endpoint]
  if {[llength $target] == 0} {
    set target [get_ports $endpoint]
  }
  set path [find_timing_paths -path_delay min -to $target]
  if {$path eq ""} {
    continue
  }
  set spare [expr {[get_property $path slack] - $eco_hold_margin}]
  set buffers {}
  set input_arrival {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {![regexp {^(hold\d+)/(A|Y)$} $pin -> name side]} {
      continue
    }
    if {$side eq "A"} {
      set input_arrival [get_property $point arrival]
      continue
    }
    set delay [expr {[get_property $point arrival] - $input_arrival}]
    if {$delay <= $spare} {
      set spare [expr {$spare - $delay}]
      lappend buffers $name
    }
  }
  foreach name $buffers {
    set inst [$block findInst $name]
    foreach pin {A Y} {
      lappend touched [[[$inst findITerm $pin] getNet] getName]
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
    incr removed [llength $buffers]
  }
}
close $table
puts "ECO removed $removed hold buffers"

# The removed buffers' sites are filled again, and the nets that they
# joined are routed afresh.
filler_placement $fill_cells
global_connect
check_placement -verbose
global_route -end_incremental
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $out/5_4_eco_hold_drc.rpt -verbose 1

write_db $out/5_4_eco_hold.odb
write_def $out/5_4_eco_hold.def
