# Clock leaves of the top's registers, delayed to the slices' registers
#
# The tree builder balances the top's registers against the slices' clock
# pins plus the insertion delay of their views, but the top's registers
# came out about 30 ps ahead of the slices' mean. The port budgets count
# from the mean arrival at all registers, the slices' 43,600 against the
# top's 4,100, and the top's own paths to and from the slices see the
# slices' mean at their clock pins; so every top register belongs at the
# slices' mean.
#
# Each leaf net whose registers' mean arrival runs ahead of the slices'
# mean by more than the tolerance gets buffers in front of its leaf buffer,
# up to three, each of the size from the list that brings the leaf nearest
# the mean; a leaf stays as it is where no buffer brings it nearer. A leaf
# that runs late cannot be helped here and is counted.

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
# budgets take it; corner "" in a session of one corner
proc mid_arrival {name corner} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 6 [get_pins $name]]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Mean arrival of a leaf's registers
proc leaf_mean {sinks corner} {
  set times {}
  foreach sink $sinks {
    set time [mid_arrival [[$sink getInst] getName]/CLK $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Slices' mean register arrival: their clock pins plus their views' mean
proc slices_mean {block corner slice_mean} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "opc_slice"} {
      set sum [expr {$sum + [mid_arrival [$inst getName]/clk $corner] + $slice_mean}]
      incr count
    }
  }
  expr {$sum / $count}
}

proc trim_top_leaves {block corner slice_mean tolerance cells max_added} {
  set target [slices_mean $block $corner $slice_mean]

  set index 0
  set trimmed 0
  set late 0
  set before {}
  set after {}
  foreach leaf [clock_leaf_nets $block] {
    lassign $leaf net driver sinks
    set mean [leaf_mean $sinks $corner]
    if {$mean eq ""} {
      continue
    }
    lappend before [expr {$mean - $target}]
    set probe "[[[lindex $sinks 0] getInst] getName]/CLK"
    set added 0
    while {$target - $mean > $tolerance && $added < $max_added} {
      # One buffer more in front of the leaf, tried at each size; the
      # registers of a leaf move together, so one of them is timed.
      set start [mid_arrival $probe $corner]
      set input [[$driver findITerm A] getNet]
      insert_buffer -net [$input getName] -load_pins [list [$driver getName]/A] -buffer_cell [lindex $cells 0] \
        -buffer_name clock_trim_$index -net_name clock_trim_${index}_net
      # The buffer is the new driver of the leaf's input, whatever its name.
      set name ""
      foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set name [[$iterm getInst] getName]
        }
      }
      if {$name eq "" || $name eq [$driver getName]} {
        error "clock trim: no buffer in front of [$driver getName]"
      }
      set best ""
      foreach cell $cells {
        replace_cell $name $cell
        set shift [expr {[mid_arrival $probe $corner] - $start}]
        set miss [expr {abs($target - $mean - $shift)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $cell $shift]
        }
      }
      lassign $best miss cell shift
      if {$miss >= $target - $mean} {
        # No size brings the leaf nearer than it was: the buffer goes again.
        set buffer [$block findInst $name]
        set pin [$driver findITerm A]
        set output [$pin getNet]
        $pin disconnect
        $pin connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        break
      }
      replace_cell $name $cell
      set mean [expr {$mean + $shift}]
      set driver [$block findInst $name]
      incr index
      incr added
    }
    if {$added > 0} {
      incr trimmed
    }
    set mean [leaf_mean $sinks $corner]
    if {$mean - $target > $tolerance} {
      incr late
    }
    lappend after [expr {$mean - $target}]
  }
  puts [format "Clock trim: slices' mean %.1f ps, %d of %d leaves delayed by %d buffers, %d leaves later than %.1f ps" \
    $target $trimmed [llength $before] $index $late $tolerance]
  puts [format "Clock trim: leaves' mean against the slices' from %.1f to %.1f ps (mean %.1f), after %.1f to %.1f ps (mean %.1f)" \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [expr {[tcl::mathop::+ {*}$before] / [llength $before]}] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [expr {[tcl::mathop::+ {*}$after] / [llength $after]}]]
}

# The cells in front of a leaf's registers: the trim buffers and the leaf
# buffer, from the leaf back
proc leaf_chain {block driver} {
  set chain [list $driver]
  while 1 {
    set net [[$driver findITerm A] getNet]
    set found ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set found [$iterm getInst]
      }
    }
    if {$found eq "" || ![string match clock_trim_* [$found getName]]} {
      return $chain
    }
    set driver $found
    lappend chain $driver
  }
}

# On the routed top, each leaf is brought nearer the slices' mean by
# swapping the threshold flavour of its leaf buffer and trim buffers (RVT
# is slower than LVT). The flavours of one cell share its footprint and
# pins, so nothing moves and no wire changes. Swaps are taken one at a
# time, the one that brings the leaf nearest each time, while the leaf is
# more than the tolerance off.
proc swap_leaf_flavours {block corner slice_mean tolerance} {
  set target [slices_mean $block $corner $slice_mean]
  set swaps 0
  set before {}
  set after {}
  foreach leaf [clock_leaf_nets $block] {
    lassign $leaf net driver sinks
    set mean [leaf_mean $sinks $corner]
    if {$mean eq ""} {
      continue
    }
    lappend before [expr {$mean - $target}]
    set probe "[[[lindex $sinks 0] getInst] getName]/CLK"
    set chain [leaf_chain $block $driver]
    while {abs($mean - $target) > $tolerance} {
      set start [mid_arrival $probe $corner]
      set best ""
      foreach inst $chain {
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*)_L$} $master -> stem]} {
          set other ${stem}_R
        } elseif {[regexp {^(.*)_R$} $master -> stem]} {
          set other ${stem}_L
        } else {
          continue
        }
        replace_cell [$inst getName] $other
        set shift [expr {[mid_arrival $probe $corner] - $start}]
        replace_cell [$inst getName] $master
        set miss [expr {abs($mean + $shift - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $inst $other $shift]
        }
      }
      if {$best eq "" || [lindex $best 0] >= abs($mean - $target)} {
        break
      }
      lassign $best miss inst other shift
      replace_cell [$inst getName] $other
      set mean [expr {$mean + $shift}]
      incr swaps
    }
    lappend after [expr {[leaf_mean $sinks $corner] - $target}]
  }
  puts [format "Clock swap: slices' mean %.1f ps, %d flavour swaps on %d leaves" $target $swaps [llength $before]]
  puts [format "Clock swap: leaves' mean against the slices' from %.1f to %.1f ps (mean %.1f), after %.1f to %.1f ps (mean %.1f)" \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [expr {[tcl::mathop::+ {*}$before] / [llength $before]}] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [expr {[tcl::mathop::+ {*}$after] / [llength $after]}]]
}
