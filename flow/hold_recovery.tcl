# Hold buffers that the tree stage's repair left with surplus hold slack

# Least of a hold buffer's rise and fall delays, and the worst hold slack
# through its output less that delay
proc hold_surplus {name} {
  set y [get_pins $name/Y]
  set a [get_pins $name/A]
  if {[catch {expr {min([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise], \
      [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall])}} delay]} {
    return -1e9
  }
  return [expr {[get_property $y slack_min] - $delay}]
}

# Names of the hold buffers reached from the input ports through buffers alone
proc input_hold_buffers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        if {[string match hold* [$inst getName]]} {
          lappend found [$inst getName]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Takes out a hold buffer. Hold repair puts some in front of a port
# buffer, which the top keeps dont_touch, and the resizer then refuses to
# take them out (RSZ-0097), so such a load is freed while the buffer goes.
proc take_out_hold_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set kept {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [$load isDoNotTouch]} {
      lappend kept [$load getName]
    }
  }
  if {[llength $kept] > 0} {
    unset_dont_touch [get_cells $kept]
  }
  remove_buffers $name
  if {[llength $kept] > 0} {
    set_dont_touch [get_cells $kept]
  }
  if {[$block findInst $name] ne "NULL"} {
    error "hold buffer $name could not be taken out"
  }
}

# recover_hold_buffers MARGIN ?CANDIDATES?: takes out, one at a time and the largest
# surplus first, every hold buffer whose removal keeps MARGIN of hold slack at
# every corner loaded, functional, capture and shift settings alike. Candidates
# are read in each setting; removals are checked again in the functional
# one, since timing is updated after each and paths share buffers. The
# nets that the removed buffers joined are kept in ::hold_recovery_nets.
# CANDIDATES, where given, limits the buffers that may go.
proc recover_hold_buffers {margin {candidates *}} {
  set block [ord::get_db_block]
  # Cells held dont_touch, such as the ECO spares, are never candidates
  set names {}
  foreach inst [get_cells hold*] {
    if {![[$block findInst [get_full_name $inst]] isDoNotTouch]} {
      lappend names [get_full_name $inst]
    }
  }
  if {$candidates ne "*"} {
    set names [lmap name $names {expr {$name in $candidates ? $name : [continue]}}]
  }
  set surplus [dict create]
  foreach name $names {
    dict set surplus $name 1e9
  }
  foreach setting {{1 0} {1 1} {0 0}} {
    lassign $setting test_mode scan_en
    set_case_analysis $test_mode [get_ports test_mode]
    set_case_analysis $scan_en [get_ports scan_en]
    # A buffer that a constant holds still in this setting has no arrival,
    # and no path there needs it
    foreach name $names {
      set value [hold_surplus $name]
      if {$value > -1e8} {
        dict set surplus $name [expr {min([dict get $surplus $name], $value)}]
      }
    }
  }
  set ranked {}
  dict for {name value} $surplus {
    if {$value >= $margin} {
      lappend ranked [list $value $name]
    }
  }
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $ranked] {
    set name [lindex $candidate 1]
    if {[$block findInst $name] eq "NULL" || [hold_surplus $name] < $margin} {
      continue
    }
    foreach pin {A Y} {
      lappend ::hold_recovery_nets [[[[$block findInst $name] findITerm $pin] getNet] getName]
    }
    take_out_hold_buffer $name
    incr removed
  }
  puts "Hold recovery: $removed of [llength $names] hold buffers taken out, [llength $ranked] had surplus slack"
}
