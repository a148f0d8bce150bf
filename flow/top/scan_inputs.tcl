# Scan inputs back on their chain predecessor's own output net

# Repair buffers a flop's output net for its functional loads after the
# chains are stitched, and can leave the next flop's scan input on a far
# branch of it. In R11's first top build, u_bcast.ret_root_rdata_q[25]
# took its scan input 45 um away, behind a wire buffer and a rebuffer of
# ret_root_fail_q[40], and such branches brought the top's stitching to
# 3.05% of its wire. Each scan input whose net is not its predecessor's
# output net is moved onto it; the chain's order does not change.
proc reconnect_scan_inputs {block table} {
  set handle [open $table r]
  gets $handle
  set moved 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain index kind name clock
    if {$kind eq "lockup"} {
      set current [$block findInst "scan_lockup_${chain}_$index"]
      set pins {D Q}
    } else {
      set current [$block findInst $name]
      set pins {SI QN}
    }
    if {$index > 0} {
      set own [[$previous findITerm $previous_output] getNet]
      set iterm [$current findITerm [lindex $pins 0]]
      if {$own ne "NULL" && [$iterm getNet] ne $own} {
        $iterm disconnect
        $iterm connect $own
        incr moved
      }
    }
    set previous $current
    set previous_output [lindex $pins 1]
  }
  close $handle
  puts "Scan inputs moved back onto their predecessor's output net: $moved"
}
