# Top floorplan: outline, the slice row, pins from the data flow, rows and taps

source $::env(TOP_CONFIG)
set out $::env(TOP_OUT)

# Design
source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ss
read_verilog $out/1_synth.v
link_design $design
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set row_height 0.270
set site_width 0.054

# Slices in lane order: each slice's first lane is the lowest opd_mask bit
# among the top ports that its opd_mask pins drive.
set slice_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "opc_slice"} {
    continue
  }
  set lanes {}
  foreach iterm [$inst getITerms] {
    if {![string match {opd_mask*} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      regexp {\[(\d+)\]} [$bterm getName] -> lane
      lappend lanes $lane
    }
  }
  lappend slice_lanes [list [$inst getName] [tcl::mathfunc::min {*}$lanes]]
}
set slice_order [lmap entry [lsort -integer -index 1 $slice_lanes] {lindex $entry 0}]
if {[llength $slice_order] != $slices} {
  error "floorplan: found [llength $slice_order] slices, expected $slices"
}

# Outline: west end, the slice row with its gaps, a thin east end; the south
# strip under the row and the north strip over it.
set slice_master [[ord::get_db] findMaster opc_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Slice corners stay on the site grid and on the M5 pin tracks, so that
# the top's pins can line up with the slices' own.
set x_grid 0.432
set core_x0 $core_margin
set core_y0 $core_margin
set row_x [expr {ceil(($core_x0 + $west_end_width) / $x_grid) * $x_grid}]
set slice_pitch [expr {ceil(($slice_width + $slice_gap) / $x_grid) * $x_grid}]
set row_y [expr {$core_y0 + ceil($south_strip_height / $row_height) * $row_height}]
set row_east [expr {$row_x + ($slices - 1) * $slice_pitch + $slice_width}]
set core_x1 [expr {ceil(($row_east + $east_end_width - $core_x0) / $site_width) * $site_width + $core_x0}]
set core_y1 [expr {$row_y + ceil(($slice_height + $north_strip_height) / $row_height) * $row_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(KIT)/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um, slice row at x %.3f y %.3f, pitch %.3f um" \
  $die_x1 $die_y1 $row_x $row_y $slice_pitch]

# Slice row, upright, west to east in lane order. The top's scan chains are
# cut by x later, so chain c's ports are anchored at the west side of the
# c-th slice, beside that slice's own.
set index 0
set chain_anchors {}
foreach name $slice_order {
  set x [expr {$row_x + $index * $slice_pitch}]
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0
  lappend chain_anchors [expr {$x - $slice_gap / 2 - 1.0}]
  incr index
}

# Whether the instance only reshapes signals of registers outside the
# group and also feeds logic outside it
proc outside_only {inst group sequential} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && ([$source getGroup] eq $group
            || ![regexp $sequential [[$source getMaster] getName]])} {
          return 0
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
        return 1
      }
    }
  }
  return 0
}

# Fences. Only registers keep their module's name in the flat netlist, so
# a fence takes the named registers and then the gates that feed them,
# traced back to other registers, ports and slices. Left free, the control
# block's gates went east of the west end, and twice as many nets had to
# leave it as its strips can carry. A gate that only reshapes registers
# from outside and feeds logic outside too stays free: the inverted core
# reset, shared with the gate of wb_ready, sat in the fence and sent
# wb_ready 1,000 um round. Freeing every gate with loads outside cost the
# west end's edge five times its tracks.
proc fence {block name box patterns sequential} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  set pending [$group getInsts]
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [$source getGroup] ne "NULL" || [$master isBlock]
            || [regexp $sequential [$master getName]] || [outside_only $source $group $sequential]} {
          continue
        }
        $group addInst $source
        lappend pending $source
      }
    }
  }
  puts "Fenced [llength [$group getInsts]] cells into $name"
}

# West end: the control block (AHB-Lite slave, TAP, BIST controller and
# table access) beside its bus and JTAG pins
set fence_x1 [expr {$row_x - $slice_halo}]
fence $block west_end [list $core_x0 $core_y0 $fence_x1 $core_y1] $west_end_cells $sequential_masters

# Pins. Each port is traced through at most two cells to the slice pins that
# it meets, so that it can face them across the strip.
proc slice_pins_near {net depth forward} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "opc_slice"} {
      lappend found $iterm
      continue
    }
    if {$depth == 0} {
      continue
    }
    if {$forward && [$iterm isInputSignal]} {
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal]} {
          lappend found {*}[slice_pins_near [$next getNet] [expr {$depth - 1}] 1]
        }
      }
    }
    if {!$forward && [$iterm isOutputSignal]} {
      foreach next [$inst getITerms] {
        if {[$next isInputSignal] && ![string match CLK [[$next getMTerm] getName]]} {
          lappend found {*}[slice_pins_near [$next getNet] [expr {$depth - 1}] 0]
        }
      }
    }
  }
  return $found
}

set table [open $out/ports.tsv w]
puts $table "name\tdirection\tslices\tx\tslice_edge"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set hits [slice_pins_near [$bterm getNet] 2 $forward]
  set names [lsort -unique [lmap iterm $hits {[$iterm getInst] getName}]]
  set x -
  set edge -
  if {[llength $names] == 1} {
    set iterm [lindex $hits 0]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set edge [expr {[$box yMin] > [[[$iterm getInst] getBBox] yMin] ? "north" : "south"}]
  }
  puts $table "[$bterm getName]\t[$bterm getIoType]\t[llength $names]\t$x\t$edge"
}
close $table

puts [exec $::env(PYTHON) flow/top_pins.py --ports $out/ports.tsv --die 0 0 $die_x1 $die_y1 \
  --layer-north-south $pin_layer_north_south --layer-west $pin_layer_west --pitch $pin_pitch \
  --middle-width $north_middle_width --chain-anchors {*}$chain_anchors --out $out/pin_place.tcl]
source $out/pin_place.tcl

# Rows are cut around the slices with a halo that fills the gaps between
# them, so no row is left in a gap without a tap.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo -halo_width_y $row_height

set_routing_layers -signal $min_signal_layer-$max_routing_layer

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
