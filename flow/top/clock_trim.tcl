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

proc trim_top_leaves {block corner slice_mean tolerance cells max_added} {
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
