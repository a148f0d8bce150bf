# Worst setup slack of the long-axis paths through the broadcast and return
# trees, of the grant path into the slices, and of the whole top, on a routed
# top with its extracted parasitics, with the top's core-clock spread

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs $::env(AN_CORNER)
read_db $::env(AN_DB)
set ::clock_tree_built 1
read_sdc constraints/opc_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(AN_SPEF)
set found [::clock_arrival::sinks core_clk]
set arr [dict get $found [lindex [dict keys $found] 0]]
set s 0.0; set n 0; set mn 1e9; set mx -1e9
dict for {p t} $arr { set s [expr {$s+$t}]; incr n; set mn [expr {min($mn,$t)}]; set mx [expr {max($mx,$t)}] }
puts [format "ANCLK top registers %d mean %.1f min %.1f max %.1f" $n [expr {$s/$n}] $mn $mx]
foreach i {0 3 4 7} { puts [format "ANCLK slice %d pin %.1f" $i [get_property [get_pins u_slice_$i/clk] arrival_max_rise]] }
set block [ord::get_db_block]
set hb 0
foreach inst [$block getInsts] { if {[string match hold* [$inst getName]]} { incr hb } }
puts "ANHOLD hold-named cells $hb"
proc worst {label from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { puts "ANPATH $label none"; return }
  set p [lindex $paths 0]
  puts [format "ANPATH %s slack %.1f %s -> %s" $label [get_property $p slack] [get_full_name [get_property $p startpoint]] [get_full_name [get_property $p endpoint]]]
}
set tree [get_cells -quiet {u_bcast.* u_hold_pipe.* u_idle_pipe.*}]
set tree_clk [get_pins -of_objects $tree -filter "direction == input && name == CLK"]
set tree_d [get_pins -of_objects $tree -filter "direction == input && name == D"]
worst tree_out $tree_clk [all_registers -edge_triggered -data_pins]
worst tree_out_slices $tree_clk [get_pins u_slice_*/*]
worst tree_in [all_registers -clock_pins] $tree_d
worst tree_in_from_slices [get_pins u_slice_*/*] $tree_d
set sched [get_cells -quiet u_sched.*]
worst grant [get_pins -of_objects $sched -filter "name == CLK"] [get_pins u_slice_*/*]
worst all [all_registers -clock_pins] [all_registers -data_pins]
