# Top placement: port buffers, global placement, scan stitching, repair, legalization

source $::env(TOP_CONFIG)
source flow/top/long_axis_margin.tcl
source flow/top/clock_port.tcl
set out $::env(TOP_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ss
read_db $out/4_scan.odb
read_sdc $::env(TOP_SDC)
hold_long_axis_margin $long_axis_margin
source $::env(KIT_RC)

set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $min_signal_layer-$max_routing_layer

# Region in the north strip that holds the registers whose names match the
# pattern, on the given side of x (west, east or centre)
set block [ord::get_db_block]
proc hold_in_strip {block name x side pattern strip_y0 strip_y1} {
  global stage_density stage_min_width
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  if {[llength $members] == 0} {
    error "place: no register matches $pattern"
  }
  set height [expr {$strip_y1 - $strip_y0}]
  set width [expr {max($stage_min_width, $area / ($stage_density * $height))}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set x0 [dict get {west 1.0 centre 0.5 east 0.0} $side]
  set x0 [expr {$x - $x0 * $width}]
  set box [list $x0 $strip_y0 [expr {$x0 + $width}] $strip_y1]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Held %d registers of %s at x %.1f to %.1f um" [llength $members] $name {*}[lmap i {0 2} {lindex $box $i}]]
}

# Test distribution tree. Its nodes stand at the centre of the west half
# of the slice row, at the middle and at the centre of the east half, so
# that no wire between stages is much longer than two slice pitches. The
# west node also holds the tree's root and the handshake registers between
# the control block and the scheduler.
set slice_x {}
set row_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "opc_slice"} {
    set box [$inst getBBox]
    lappend slice_x [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [$inst getName]]
    lappend row_top [ord::dbu_to_microns [$box yMax]]
  }
}
set slice_x [lmap item [lsort -real -index 0 $slice_x] {lindex $item 0}]
set half [expr {[llength $slice_x] / 2}]
set west_node [expr {[tcl::mathop::+ {*}[lrange $slice_x 0 $half-1]] / $half}]
set east_node [expr {[tcl::mathop::+ {*}[lrange $slice_x $half end]] / $half}]
set middle_node [expr {($west_node + $east_node) / 2}]
set strip_y0 [expr {[tcl::mathfunc::max {*}$row_top] + $slice_halo}]
set strip_y1 [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set stage_y1 [expr {$strip_y1 - $ready_band}]

hold_in_strip $block tree_west $west_node centre {^(u_bcast\.(root|west|ret_west|ret_root)_|u_(hold|idle)_pipe\.)} $strip_y0 $stage_y1
hold_in_strip $block tree_middle $middle_node centre {^u_bcast\.(middle|ret_middle)_} $strip_y0 $stage_y1
hold_in_strip $block tree_east $east_node centre {^u_bcast\.(east|ret_east)_} $strip_y0 $stage_y1

# The core reset synchronizer gates iss_ready and wb_ready on their way
# out, with only the output budget left, and its own input from rst_n is
# bounded at one period from the pin. It stands among those three pins
# rather than wherever its other loads pull it. The stages keep out of
# the band along the north edge that it takes.
set reset_x 0.0
foreach name {rst_n iss_ready wb_ready} {
  set box [[$block findBTerm $name] getBBox]
  set reset_x [expr {$reset_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
}
set reset_middle [expr {$reset_x / 3}]
hold_in_strip $block core_reset $reset_middle centre {^u_rst_sync\.} [expr {$strip_y1 - $ready_band}] $strip_y1

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains by location
set table [open $out/scan_flops.tsv w]
puts $table "name\tx\ty\tclock"
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock [clock_port [$inst findITerm CLK]]
    puts $table "[$inst getName]\t[ord::dbu_to_microns $x]\t[ord::dbu_to_microns $y]\t$clock"
  }
}
close $table
set table [open $out/scan_ports.tsv w]
puts $table "name\tx\ty"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[$block findBTerm $name] getBBox]
    puts $table "$name\t[ord::dbu_to_microns [$box xMin]]\t[ord::dbu_to_microns [$box yMin]]"
  }
}
close $table
puts [exec $::env(PYTHON) flow/top_scan.py --flops $out/scan_flops.tsv --ports $out/scan_ports.tsv \
  --chains $scan_chains --balance-pct $scan_balance_pct --out $out/scan_chains.tsv]

# Net on a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on a cell's output, made if the output is unread
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitching. A lockup latch, clocked by the launching flop's clock, sits
# wherever a chain changes clock.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set chain_end [dict create]
set table [open $out/scan_chains.tsv r]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain index kind name clock
  if {$index == 0} {
    set previous [port_net $block "scan_in\[$chain\]"]
  }
  if {$kind eq "lockup"} {
    set launch [$block findInst $name]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set previous [output_net $block $latch Q]
    continue
  }
  set flop [$block findInst $name]
  [$flop findITerm SI] connect $previous
  set previous [output_net $block $flop QN]
  dict set chain_end $chain $previous
}
close $table

# Net that nothing reads any more, with its tie or buffer driver, and so
# on back along the buffers
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# The top's scan outputs were tied low in the RTL, through the port
# buffers of synthesis. Each now takes its chain's last flop. The old
# buffer and its net go too: the net keeps the port's name, so a netlist
# written later would drive the port from both.
dict for {chain net} $chain_end {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  remove_unread $tied
  $bterm connect $net
}
global_connect

# Port buffers. Those of the south ports settle in the strip under the
# slices, next to their pins.
buffer_ports -inputs -outputs

# The inputs under case analysis get theirs by hand, since buffer_ports
# leaves them out.
foreach name {test_mode scan_en} {
  set box [[$block findBTerm $name] getBBox]
  set pin [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell $port_buffer -net $name -location $pin \
    -buffer_name ${name}_port -net_name ${name}_buffered
}

# Scan enable tree, built from the places of its loads
source flow/top/test_tree.tcl
build_test_tree $block scan_en scan_en_tree $test_tile_width $test_tile_height $test_leaf_loads \
  $test_trunk_step [expr {($strip_y0 + $stage_y1) / 2}] $test_leaf_buffer $test_trunk_buffer
global_connect

# Setup repair took out 48 port buffers on the AHB-Lite inputs, so every
# buffer at a port is left as it is. Telling the repairs to keep port
# buffers instead also pinned the input buffers to their pins, which
# crowded the west end's edge with five times its tracks.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
    }
  }
}
source flow/top/fence.tcl
hold_fence_buffers $block west_end
detailed_placement

# Repair: buffer trees on wide nets, then setup
set_max_fanout $scan_enable_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup

# Capture mode holds test_mode high, which puts the fabric reset's test
# bypass on the data path, so setup is repaired there too and then the
# functional case is restored for the reports. Each sign-off mode is timed
# on its own by the timing stage.
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup
set_case_analysis 0 [get_ports test_mode]
hold_fence_buffers $block west_end
detailed_placement
check_placement -verbose

source flow/top/scan_inputs.tcl
reconnect_scan_inputs $block $out/scan_chains.tsv

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/5_place_timing.rpt
report_tns -digits 1 >> $out/5_place_timing.rpt
report_checks -path_delay max -group_path_count 30 -format end >> $out/5_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $out/5_place_paths.rpt
report_design_area >> $out/5_place_timing.rpt

write_db $out/5_place.odb
write_def $out/5_place.def
write_def $out/place.def
