# Routed ECO: hold buffers that the repair put on late paths, taken out
# where the fast corner alone shows surplus hold slack

source $::env(TOP_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(TOP_OUT)

# Hold repair before the routed swaps can leave late paths with hold
# buffers that the fast corner alone, as sign-off runs it, does not need,
# and those paths then miss setup at the slow corner.
source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ff
read_db $out/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
extract_for_timing $::env(KIT)/rcx_patterns.rules

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

# Hold buffers on each late endpoint's paths, the latest path (which the
# slow corner's setup check follows) and the earliest, go one at a time
# while the worst hold slack through the buffer's output, less the
# buffer's own delay, keeps the hold margin at the fast corner. Timing is
# updated after each removal, since paths share buffers. R8 took out only
# buffers on the earliest path, and flat timing found the issue inputs'
# latest paths 6.5 ps short with 70 to 190 ps of hold buffers on them and
# 39 to 68 ps of surplus hold slack at the fast corner.
proc hold_buffers_on {path} {
  set found {}
  set input_arrival {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {![regexp {^(hold\d+)/(A|Y)$} $pin -> name side]} {
      continue
    }
    if {$side eq "A"} {
      set input_arrival [get_property $point arrival]
    } elseif {$input_arrival ne ""} {
      lappend found [list $name [expr {[get_property $point arrival] - $input_arrival}]]
    }
  }
  return $found
}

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
  set candidates {}
  foreach kind {max min} {
    set path [find_timing_paths -path_delay $kind -to $target]
    if {$path ne ""} {
      set candidates [concat $candidates [hold_buffers_on $path]]
    }
  }
  foreach candidate $candidates {
    lassign $candidate name delay
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack - $delay < $eco_hold_margin} {
      continue
    }
    foreach pin {A Y} {
      lappend touched [[[$inst findITerm $pin] getNet] getName]
    }
    remove_buffers $name
    incr removed
  }
}
close $table
puts "ECO removed $removed hold buffers"

# Hold buffers behind the input ports that the routed top at the fast
# corner no longer needs with the tree stage's margin kept. The tree stage
# judged them on estimated wires and an unrouted tree, and about 50 ports
# came out with a buffer more than they needed. Largest surplus first, each checked
# again before it goes, and only those that the slow corner's session let
# go together (eco_paths.tcl): the port budgets count from a register
# nearer the top's at the fast corner than at the slow one, and a build
# that took out 1,229 here on the fast corner alone missed hold by 4.9 ps
# at the slow corner.
source flow/hold_recovery.tcl
set list [open $out/eco_input_slow.txt r]
set slow_removable [split [string trim [read $list]] \n]
close $list
set ranked {}
foreach name [input_hold_buffers $block] {
  set surplus [hold_surplus $name]
  if {$surplus >= $hold_margin && $name in $slow_removable} {
    lappend ranked [list $surplus $name]
  }
}
set port_removed 0
foreach candidate [lsort -real -decreasing -index 0 $ranked] {
  set name [lindex $candidate 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [hold_surplus $name] < $hold_margin} {
    continue
  }
  foreach pin {A Y} {
    lappend touched [[[$inst findITerm $pin] getNet] getName]
  }
  take_out_hold_buffer $name
  incr port_removed
}
puts "ECO removed $port_removed hold buffers behind input ports"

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
detailed_route -output_drc $out/$::env(ECO_TO)_drc.rpt -verbose 1

write_db $out/$::env(ECO_TO).odb
write_def $out/$::env(ECO_TO).def
