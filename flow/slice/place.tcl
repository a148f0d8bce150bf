# Slice placement: global placement, scan stitching, port buffers, repair, legalization

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)

source flow/slice/read_cells.tcl
read_slice_lefs
read_slice_libs ss
read_db $out/4_scan.odb
read_sdc $::env(SLICE_SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_signal_layer-$max_routing_layer

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains by location
set block [ord::get_db_block]
set table [open $out/scan_flops.tsv w]
puts $table "name\tx\ty"
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $table "[$inst getName]\t[ord::dbu_to_microns $x]\t[ord::dbu_to_microns $y]"
  }
}
close $table
set table [open $out/scan_ports.tsv w]
puts $table "name\tx\ty"
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $table "[$bterm getName]\t[ord::dbu_to_microns [$box xMin]]\t[ord::dbu_to_microns [$box yMin]]"
  }
}
close $table
puts [exec $::env(PYTHON) flow/scan_stitch.py --config $::env(SLICE_CONFIG) \
  --flops $out/scan_flops.tsv --ports $out/scan_ports.tsv --out $out/scan_chains.tsv]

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

# Net on a flop's QN, made if the output is unread
proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Remove a net that nothing reads any more, with the cells that drove only
# it, such as the tie cell and port buffer of a scan output
proc remove_unread {block net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set pins [$net getITerms]
  if {[llength $pins] > 1 || ([llength $pins] == 1 && ![[lindex $pins 0] isOutputSignal])} {
    return
  }
  set inputs {}
  foreach pin $pins {
    set driver [$pin getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $block $input
  }
}

# Chains in the order found. The scan outputs were tied low in the RTL, and
# each now takes its chain's last flop.
set chain_end [dict create]
set table [open $out/scan_chains.tsv r]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain index name
  set flop [$block findInst $name]
  if {$index == 0} {
    set previous [port_net $block "scan_in\[$chain\]"]
  }
  [$flop findITerm SI] connect $previous
  set previous [output_net $block $flop]
  dict set chain_end $chain $previous
}
close $table
dict for {chain net} $chain_end {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL"} {
    remove_unread $block $tied
  }
  $bterm connect $net
}

# Port buffers. Every input gets a buffer of its own, so that nothing else
# hangs on the top's wire, and every output its own driver, sized for the
# top's wire to its port buffers, so the timing views carry a clean arc.
# Repair would trade them away for area, so they are kept as inserted.
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    lappend port_buffers [$buffer getName]
  }
}
set_dont_touch [get_cells $port_buffers]

# Repair: buffer trees on wide nets such as scan_en, then setup
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup

# Capture and shift hold test_mode high, which puts the read-data folds of
# the macro wrappers on the data path, so setup is repaired there too and
# then the functional case is restored for the reports. Each sign-off mode
# is timed on its own by the timing stage.
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/5_place_timing.rpt
report_tns -digits 1 >> $out/5_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $out/5_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $out/5_place_paths.rpt
report_design_area >> $out/5_place_timing.rpt

write_db $out/5_place.odb
write_def $out/5_place.def
file copy -force $out/5_place.def $out/place.def
