# Buffer trees of the test inputs (scan_en, test_mode)
#
# Every mode holds these inputs constant, so no timing repair sees their
# nets, and a tree left to the fanout repair broke the slew limit at the
# slow corner. Each tree is built here from where its loads sit: the loads
# are grouped in tiles along the row, each tile gets a leaf buffer at its
# loads' centre, and a trunk of strong buffers runs east along the north
# strip from the port buffer, each trunk buffer feeding the next and the
# leaves of its own stretch. The cells and nets are then left alone by the
# repairs.

# The tree hangs from the output of the port's buffer.
proc build_test_tree {block port prefix tile_width tile_height leaf_loads trunk_step trunk_y leaf_master trunk_master} {
  set port_loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "test tree: $port does not end in one port buffer"
  }
  set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  set net_name [$net getName]

  # Buffers that timing-driven placement put on the net are taken out first
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      odb::dbInst_destroy $inst
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      odb::dbNet_destroy $output
      incr removed
      set again 1
      break
    }
  }
  set leaf [[ord::get_db] findMaster $leaf_master]
  set trunk [[ord::get_db] findMaster $trunk_master]

  # Loads by tile
  set driver ""
  set tiles [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set key [list [expr {int($x / $tile_width)}] [expr {int($y / $tile_height)}]]
    dict lappend tiles $key [list $iterm $x $y]
  }
  if {$driver eq ""} {
    error "test tree: $net_name has no driver"
  }

  # Leaves, at most leaf_loads loads each, placed at their loads' centre
  set leaves {}
  set count 0
  dict for {key loads} $tiles {
    set loads [lsort -real -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $leaf_loads} {
      set group [lrange $loads $first [expr {$first + $leaf_loads - 1}]]
      set name ${prefix}_leaf_$count
      set inst [odb::dbInst_create $block $leaf $name]
      set out [odb::dbNet_create $block ${name}_out]
      [$inst findITerm Y] connect $out
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $out
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      lappend leaves [list $inst $x]
      incr count
    }
  }

  # Trunk along the north strip, from the port buffer eastwards
  set leaves [lsort -real -index 1 $leaves]
  set last_x [lindex $leaves end 1]
  set feed $net
  set stretch 0
  set x [expr {$trunk_step / 2.0}]
  while {1} {
    set name ${prefix}_trunk_$stretch
    set inst [odb::dbInst_create $block $trunk $name]
    [$inst findITerm A] connect $feed
    set out [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $out
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $trunk_y]
    $inst setPlacementStatus PLACED
    set x0 [expr {$stretch * $trunk_step}]
    set x1 [expr {$x0 + $trunk_step}]
    foreach item $leaves {
      lassign $item leaf_inst leaf_x
      if {$leaf_x >= $x0 && ($leaf_x < $x1 || $x1 > $last_x)} {
        [$leaf_inst findITerm A] connect $out
      }
    }
    set feed $out
    incr stretch
    set x [expr {$x + $trunk_step}]
    if {$x1 > $last_x} {
      break
    }
  }

  # Held as built
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set_dont_touch [$inst getName]
    }
  }
  foreach item [$block getNets] {
    if {[string match ${prefix}_* [$item getName]]} {
      set_dont_touch [$item getName]
    }
  }
  set_dont_touch $net_name
  puts [format "Test tree of %s: %d placement buffers taken out, %d leaves, %d trunk buffers" $port $removed $count $stretch]
}
