# Long-axis margin of the repair sessions
#
# The broadcast and return trees' paths must keep 50 ps of setup slack at SS
# after placement and after routing, so that the later slew fixes and the
# routed ECO cannot flip them. Repair works every path to one margin and
# leaves a path alone once it meets it, so the repair sessions time these
# paths as a maximum delay of the period less this margin. Nothing that
# sign-off or the hand-off reads holds these lines.
proc hold_long_axis_margin {margin} {
  set period [get_property [get_clocks core_clk] period]
  set tree [get_cells -quiet {u_bcast.* u_hold_pipe.* u_idle_pipe.*}]
  set clock_pins [get_pins -of_objects $tree -filter "direction == input && name == CLK"]
  set data_pins [get_pins -of_objects $tree -filter "direction == input && name == D"]
  set_max_delay [expr {$period - $margin}] -from $clock_pins
  set_max_delay [expr {$period - $margin}] -to $data_pins
}
