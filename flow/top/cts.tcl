# Top clock tree, then setup and hold repair behind it at the slow and fast corners

source $::env(TOP_CONFIG)
source flow/top/long_axis_margin.tcl
source $::env(ROUTER_STEPS)
set out $::env(TOP_OUT)

source flow/top/corners.tcl
read_db $out/5_spares.odb
read_sdc $::env(TOP_SDC)
hold_long_axis_margin $long_axis_margin
source $::env(KIT_RC)
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $::env(TOP_DONT_USE)
reserve_hold_cells [get_lib_cells $hold_cells]
set_routing_layers -signal $min_signal_layer-$max_routing_layer

# Clock trees. The slices are hardened blocks with trees of their own, so
# their clock pins are sinks whose insertion delay comes from their views,
# and the tree builder balances the top's registers against it. The views
# give the mean arrival at the slice's registers as that delay, so the top's
# registers arrive with the slices' mean. With the latest register there
# instead, the top's registers came about 100 ps after the slices' mean.
build_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size

# The fabric and TAP trees serve only the control block. Their buffers are
# held in its fence beside their registers: left free, the leaves of the
# fabric tree settled up to 80 um east of it and broke the clock slew
# limit at the typical corner.
set block [ord::get_db_block]
set west_end [$block findGroup west_end]
foreach port {hclk tck} {
  set nets [list [[$block findBTerm $port] getNet]]
  set held 0
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[$inst getGroup] eq "NULL"} {
        $west_end addInst $inst
        incr held
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  puts "Held $held buffers of the $port tree in the west end"
}

# Leaf buffers whose registers all lie in the west end go into its fence,
# at their registers' middle. Left where the tree builder put them, they
# stood at the fence's edge, and at release 1.2 the top's worst clock slew
# (51.6 ps at the typical corner) was a core_clk leaf of 20 control
# registers on 105 um of wire from such a buffer.
set leaves [dict create]
foreach inst [$west_end getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
      dict set leaves [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set moved 0
dict for {name net} $leaves {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    if {[$sink getGroup] ne $west_end} {
      set sinks {}
      break
    }
    lassign [$sink getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  if {[llength $sinks] == 0} {
    continue
  }
  if {[$driver getGroup] eq "NULL"} {
    $west_end addInst $driver
  }
  $driver setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  incr moved
}
puts "Moved $moved leaf buffers to their registers in the west end"

source flow/top/fence.tcl
hold_fence_buffers $block west_end
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Top leaves that run ahead of the slices' registers get buffers in front
estimate_parasitics -placement
source flow/top/clock_trim.tcl
set summary [open [string map {.lib .clock} $::env(TOP_SLICE_LIB)]]
set slice_mean [lindex [read $summary] 3]
close $summary
trim_top_leaves $block slow $slice_mean $clock_trim_tolerance $clock_trim_buffers $clock_trim_max
hold_fence_buffers $block west_end
detailed_placement

# Port budgets count from the mean arrival at the top's registers, which
# exists only once the tree is built and trimmed, so the constraints are
# read again over the trimmed tree, as later stages read them.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
hold_long_axis_margin $long_axis_margin

estimate_parasitics -placement
set repair_checks {-setup -hold}
source flow/top/repair.tcl

# The repair leaves some input paths 20 to 45 ps past the hold margin in
# its own timing, where a path padded in one pass took another buffer in a
# later one. Such buffers go again here, and hold is then repaired once
# more in each setting for any path that the removals took below the
# margin.
source flow/hold_recovery.tcl
recover_hold_buffers $hold_margin
estimate_parasitics -placement
set repair_checks -hold
source flow/top/repair.tcl
hold_fence_buffers $block west_end
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $out/5_1_cts.rpt
source flow/top/report.tcl

write_db $out/5_1_cts.odb
write_def $out/5_1_cts.def
