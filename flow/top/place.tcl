# Top placement: port buffers, global placement, scan stitching, repair, legalization

source $::env(TOP_CONFIG)
source flow/top/clock_port.tcl
set out $::env(TOP_OUT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TOP_SLICE_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(TOP_SLICE_LIB)] {
  read_liberty $lib
}
read_db $out/4_scan.odb
read_sdc $::env(TOP_SDC)
source $::env(KIT_RC)

set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $min_signal_layer-$max_routing_layer

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains by location
set block [ord::get_db_block]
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

# The top's scan outputs were tied low in the RTL. Each now takes its
# chain's last flop, and the tie cell goes.
dict for {chain net} $chain_end {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $net
}
global_connect

# Port buffers. Those of the south ports settle in the strip under the
# slices, next to their pins.
buffer_ports -inputs -outputs
detailed_placement

# Repair: buffer trees on wide nets such as scan_en, then setup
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
detailed_placement
check_placement -verbose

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
