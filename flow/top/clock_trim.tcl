# Clock leaves of the top's registers, delayed to the slices' registers
#
# The tree builder balances the top's registers against the slices' clock
# pins plus the insertion delay of their views, but it spends up to its
# skew limit on purpose, and the top's registers came out about 30 ps ahead
# of the slices' mean. Each leaf net of the top's registers whose mean
# arrival runs ahead of the slices' mean by more than trim_threshold gets a
# buffer in front of its leaf buffer.

proc clock_leaf_nets {block} {
  set leaves {}
  foreach driver [$block getInsts] {
    if {![string match clkbuf_leaf_* [$driver getName]]} {
      continue
    }
    set net [[$driver findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  return $leaves
}

# Clock arrival at one corner, midway between early and late, as the port
# budgets take it
proc mid_arrival {name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $name]]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc trim_top_leaves {block corner slice_mean threshold cell} {
  # Slices' mean register arrival: their clock pins plus their views' mean
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "opc_slice"} {
      set sum [expr {$sum + [mid_arrival [$inst getName]/clk $corner] + $slice_mean}]
      incr count
    }
  }
  set target [expr {$sum / $count}]

  set trimmed 0
  set index 0
  foreach leaf [clock_leaf_nets $block] {
    lassign $leaf net driver sinks
    set times {}
    foreach sink $sinks {
      set time [mid_arrival [[$sink getInst] getName]/CLK $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$target - $mean <= $threshold} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    insert_buffer -net [$input getName] -load_pins [list [$driver getName]/A] -buffer_cell $cell \
      -buffer_name clock_trim_$index -net_name clock_trim_${index}_net
    incr index
    incr trimmed [llength $sinks]
  }
  puts [format "Clock trim: slices' mean %.1f ps, %d leaves delayed, %d registers" $target $index $trimmed]
}
