# Hold buffers of the routed slice, one mode at one corner a session

set start [clock milliseconds]
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# With HOLD_PATHS set, the worst hold path through each buffer is written
# too, with the delay of every hold buffer on it, for the accounting.
set paths ""
if {[info exists ::env(HOLD_PATHS)] && $::env(HOLD_PATHS) ne ""} {
  set paths [open $::env(HOLD_PATHS) w]
  puts $paths "buffer\tstartpoint\tendpoint\tslack\thold_delay\thold_buffers"
}

set out [open $::env(HOLD_OUT) w]
puts $out "buffer\tslack_min\tdelay_min"
set found 0
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set y [get_pins $name/Y]
  set a [get_pins $name/A]

  # Slack through the buffer, and the least of its rise and fall delays.
  # A buffer that a constant holds still has no arrival in this mode.
  set slack [get_property $y slack_min]
  if {[catch {expr {min([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise], \
      [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall])}} delay]} {
    puts $out [format "%s\tinf\tnan" $name]
  } else {
    puts $out [format "%s\t%.3f\t%.3f" $name $slack $delay]
  }
  incr found

  if {$paths eq ""} {
    continue
  }
  set ends [find_timing_paths -through $y -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} {
    continue
  }
  set end [lindex $ends 0]
  set hold_delay 0.0
  set hold_count 0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {[regexp {^(hold[0-9]+)/Y$} $pin_name -> buffer] && $previous ne ""} {
      set hold_delay [expr {$hold_delay + [get_property $point arrival] - $previous}]
      incr hold_count
    }
    set previous [expr {[regexp {^hold[0-9]+/A$} $pin_name] ? [get_property $point arrival] : ""}]
  }
  puts $paths [format "%s\t%s\t%s\t%.3f\t%.3f\t%d" $name \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [get_property $end slack] $hold_delay $hold_count]
}
close $out
if {$paths ne ""} {
  close $paths
}
puts [format "HOLDBUFFERS %d hold buffers, %.1f s" $found [expr {([clock milliseconds] - $start) / 1000.0}]]
