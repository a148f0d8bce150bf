# Hold buffers that the routed slice does not need, taken out, before and
# after its routed repair

source $::env(SLICE_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(SLICE_OUT)

# The tree and global-route stages pad hold on estimated wires, and the
# routed wires differ by several ps either way. With repair to the margin
# and the tree stage's recovery, 46 of the routed slice's 904 hold buffers
# could each go with the margin kept. hold6258 into a register file's
# write data is one: 7 to 9 ps short without it on the placed estimate
# (4.5 fF on the inverter ahead of it), 16 ps of surplus once routed
# (12.3 fF, a 70 ps edge into the buffer).

# The fast corner alone, as sign-off times hold: with the slow corner in
# the same session, the fast corner read some paths about 3 ps better
# than alone (hold5998 went as removable, and had 3.4 ps of surplus alone), and
# the buffers that went left hold at 3.0 ps. The slow corner's own session lists the
# buffers that may go there. The wires are extracted and read back as
# the slice's views read them.
source flow/slice/read_cells.tcl
read_slice_lefs
read_slice_libs ff
read_db $out/$::env(RECOVER_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source flow/hold_recovery.tcl
set list [open $out/$::env(RECOVER_TO)_slow.txt]
set slow_removable [split [string trim [read $list]] \n]
close $list
set block [ord::get_db_block]

# The last removal runs with the rows filled, as the views are extracted:
# the fill's metal moved a path's slack by 0.07 ps, enough to leave a
# buffer 0.06 ps past the margin in the views.
set fill [expr {$::env(RECOVER_TO) eq "6_5_recover"}]
if {$fill} {
  filler_placement $fill_cells
  global_connect
}

# Rounds of removal and routing, each on freshly extracted wires, since a
# removal moves its neighbours' wires and their slack by a few tenths of a
# ps. Timing within a round runs on the wires that it began with.
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
  write_spef $out/$::env(RECOVER_TO).spef
  read_spef $out/$::env(RECOVER_TO).spef
  file delete $out/$::env(RECOVER_TO).spef

  global_route -start_incremental
  set ::hold_recovery_nets {}
  recover_hold_buffers $hold_margin $slow_removable
  if {$fill} {
    filler_placement $fill_cells
    global_connect
  } else {
    detailed_placement
  }
  check_placement -verbose
  global_route -end_incremental
  if {[llength $::hold_recovery_nets] == 0} {
    break
  }

  # The nets that the removed buffers joined are routed afresh
  foreach name [lsort -unique $::hold_recovery_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer \
    -output_drc $out/$::env(RECOVER_TO)_drc.rpt -verbose 1
}
check_routed_wiring

write_db $out/$::env(RECOVER_TO).odb
write_def $out/$::env(RECOVER_TO).def
