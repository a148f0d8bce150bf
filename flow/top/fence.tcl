# Buffers that belong inside the west end's fence
#
# The legalizer keeps every cell outside a fence that is not in its group,
# and a buffer that a repair adds joins no group. A buffer between the west
# edge's pins and the control block's cells was therefore pushed to the
# nearest free rows outside the fence, in the north strip 40 um east of the
# pin, and each later repair that saw the long wires back added more: R8's
# hresetn ran through 27 buffers there, each fixing the slew of the last.
#
# Before each legalization, this puts into the group the port buffer of
# every pin on the west edge, and every run of ungrouped buffers and
# inverters whose other ends all lie in the group or on west-edge pins.
# Clock and test trees, which reach outside, stay free.

proc west_edge_port {bterm block} {
  set box [$bterm getBBox]
  expr {[$box xMin] <= [[$block getDieArea] xMin]}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc hold_fence_buffers {block group_name} {
  set group [$block findGroup $group_name]
  if {$group eq "NULL"} {
    error "fence: no group $group_name"
  }
  set added 0

  # Port buffers of the west edge's pins
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || ![west_edge_port $bterm $block]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr added
      }
    }
  }

  # Runs of free buffers whose other ends are all in the group or on the
  # west edge's pins
  set seen [dict create]
  foreach start [$block getInsts] {
    if {[dict exists $seen [$start getName]] || [$start getGroup] ne "NULL" || ![is_buffer $start]} {
      continue
    }
    set run [list $start]
    set pending [list $start]
    dict set seen [$start getName] $start
    set inside 1
    while {[llength $pending] > 0 && $inside} {
      set inst [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getSigType] eq "CLOCK"} {
          set inside 0
          break
        }
        foreach bterm [$net getBTerms] {
          if {![west_edge_port $bterm $block]} {
            set inside 0
          }
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} {
            continue
          }
          if {[$cell getGroup] eq $group} {
            continue
          }
          if {[$cell getGroup] ne "NULL" || ![is_buffer $cell]} {
            set inside 0
            break
          }
          if {[dict exists $seen [$cell getName]]} {
            # Met before: in this run, or in a run that reached outside
            if {[dict get $seen [$cell getName]] ne $start} {
              set inside 0
              break
            }
            continue
          }
          dict set seen [$cell getName] $start
          lappend run $cell
          lappend pending $cell
        }
        if {!$inside} {
          break
        }
      }
    }
    if {$inside} {
      foreach inst $run {
        $group addInst $inst
        incr added
      }
    }
  }
  puts "Fence: $added buffers joined $group_name"
}
