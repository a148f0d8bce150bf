# ECO rewiring, sourced by the patch stage with the base top's routed
# database loaded: the patch onto its spares, then the gates that the patch
# leaves without loads cut and tied

set block [ord::get_db_block]
set changed_nets {}

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# A spare is dont_touch, and so are its tie nets: each edit lifts the flag
# for the edit alone.
proc eco_connect {inst_name pin net_name} {
  global block changed_nets
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
    lappend changed_nets [$old getName]
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
  lappend changed_nets $net_name
}

source $out/eco/patch.tcl

# Dead gates: their outputs leave their nets, and their inputs go onto the
# low tie of the nearest spare module, so that none floats.
set tie_nets {}
foreach net [$block getNets] {
  if {[regexp {^eco_spare_m[0-9]+_lo$} [$net getName]]} {
    lappend tie_nets $net
  }
}

proc tie_near {inst} {
  global tie_nets
  set box [$inst getBBox]
  set best ""
  foreach net $tie_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_box [[$iterm getInst] getBBox]
        set distance [expr {abs([$tie_box xMin] - [$box xMin]) + abs([$tie_box yMin] - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $net $distance]
        }
      }
    }
  }
  lindex $best 0
}

# Starting from the nets that the patch took loads from, a driver whose
# output nets keep no load is dead, and so, in turn, may be the drivers of
# its inputs.
set dead {}
set queue [lsort -unique $changed_nets]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength $drivers] != 1} {
    continue
  }
  set inst [lindex $drivers 0]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || $inst in $dead} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && [llength [$other getITerms]] > 1} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  lappend dead $inst
  set tie [tie_near $inst]
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || ![$iterm isSignal]} {
      continue
    }
    lappend changed_nets [$other getName]
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      lappend queue [$other getName]
      $iterm connect $tie
      lappend changed_nets [$tie getName]
    }
  }
}
set table [open $out/eco/dead_gates.tsv w]
puts $table "instance\tmaster\ttie"
foreach inst $dead {
  puts $table "[$inst getName]\t[[$inst getMaster] getName]\t[[tie_near $inst] getName]"
}
close $table
puts "eco: [llength $dead] dead gates cut and tied"

# Nets left with no pin at all lose their wires and go
set removed 0
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
  }
}

# Changed nets, whose wires the routing stage replaces
set table [open $out/eco/changed_nets.txt w]
foreach name [lsort -unique $changed_nets] {
  if {[$block findNet $name] ne "NULL"} {
    puts $table $name
  }
}
close $table
puts "eco: [llength [lsort -unique $changed_nets]] nets changed, $removed left empty and removed"
