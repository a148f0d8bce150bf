# ECO spare modules: sites from the placed function, cells tied off and held

# Placed standard cells of the function, with centre, area and group
proc write_spare_inputs {block path sequential} {
  set table [open $path w]
  puts $table "name\tx\ty\tarea\tregister\tgroup"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set group [$inst getGroup]
    puts $table [join [list [$inst getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}] \
      [regexp $sequential [$master getName]] \
      [expr {$group eq "NULL" ? "-" : [$group getName]}]] \t]
  }
  close $table
}

# Lower-case function of a master, the type in a spare's name
proc spare_type {master} {
  regsub {x[0-9p]+f?(DC)?_ASAP7_75t_[A-Z]+$} $master {} function
  string tolower $function
}

# build_spare_modules BLOCK SITES MODULE_CELLS TIE_LOW TIE_HIGH: one module
# at each site, every flip-flop input on the module's low tie and every gate
# input on its high tie, outputs open. Returns the new instances.
proc build_spare_modules {block sites module_cells tie_low tie_high} {
  set db [ord::get_db]
  set made {}
  set table [open $sites r]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] module x y near group_name
    set prefix eco_spare_$module
    set members {}

    set ties [dict create]
    foreach {side master_name pin} [list lo $tie_low L hi $tie_high H] {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_[spare_type $master_name]_0]
      set net [odb::dbNet_create $block ${prefix}_$side]
      [$inst findITerm $pin] connect $net
      dict set ties $side $net
      lappend members $inst
    }

    foreach {master_name number} $module_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set tie [dict get $ties [expr {[$master isSequential] ? "lo" : "hi"}]]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_[spare_type $master_name]_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm connect $tie
          }
        }
        lappend members $inst
      }
    }

    # Stacked on the site; legalization spreads them to free sites nearby
    set group [expr {$group_name eq "-" ? "NULL" : [$block findGroup $group_name]}]
    foreach inst $members {
      set master [$inst getMaster]
      $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
        [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
    }
    lappend made {*}$members
  }
  close $table
  return $made
}

# Spares by type with their count and area
proc report_spares {insts} {
  set count [dict create]
  set area [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr count $name
    set cell [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set area $name [expr {[dict exists $area $name] ? [dict get $area $name] + $cell : $cell}]
  }
  set total 0.0
  foreach name [lsort [dict keys $count]] {
    puts [format "spares: %-22s %4d %8.2f um2" $name [dict get $count $name] [dict get $area $name]]
    set total [expr {$total + [dict get $area $name]}]
  }
  puts [format "spares: %d cells, %.2f um2" [llength $insts] $total]
}
