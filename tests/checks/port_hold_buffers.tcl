# Hold buffers behind the top's input ports, one mode at one corner a session

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so the wires come first,
# as in sign-off and in the flow's routed hold repair. Read before the
# wires on release 1.4's top, the constraints took a later register, and
# the hold through iss_src0[0]'s buffer read 4.1 ps better at FF and
# 16.3 ps better at SS than with the wires first.
read_spef $::env(HOLD_SPEF)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Buffers reached from each input port through buffers alone
set block [ord::get_db_block]
set out [open $::env(HOLD_OUT) w]
puts $out "buffer\tport\tslack_min\tdelay_min"
set found 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port [$bterm getName]
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![$iterm isInputSignal] || [dict exists $seen $name]} {
        continue
      }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set seen $name 1
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend nets [$output getNet]
      if {![string match hold* $name]} {
        continue
      }

      # Slack through the buffer, and the least of its rise and fall delays
      set y [get_pins $name/Y]
      set a [get_pins $name/A]
      # A buffer that a constant holds still has no arrival in this mode
      set slack [get_property $y slack_min]
      if {[catch {expr {min([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise], \
          [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall])}} delay]} {
        puts $out [format "%s\t%s\tinf\tnan" $name $port]
      } else {
        puts $out [format "%s\t%s\t%.3f\t%.3f" $name $port $slack $delay]
      }
      incr found
    }
  }
}
close $out
puts "HOLDBUFFERS $found hold buffers behind input ports"
