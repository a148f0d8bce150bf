# Hold buffers of the routed slice that the slow corner lets go: those with
# surplus hold slack there

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)

source flow/slice/read_cells.tcl
read_slice_lefs
read_slice_libs ss
read_db $out/$::env(RECOVER_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out/$::env(RECOVER_TO)_ss.spef
read_spef $out/$::env(RECOVER_TO)_ss.spef
file delete $out/$::env(RECOVER_TO)_ss.spef

# Least surplus over the capture, shift and functional settings; a setting
# in which a constant holds the buffer still does not count
source flow/hold_recovery.tcl
set names [lmap inst [get_cells hold*] {get_full_name $inst}]
set surplus [dict create]
foreach setting {{1 0} {1 1} {0 0}} {
  set_case_analysis [lindex $setting 0] [get_ports test_mode]
  set_case_analysis [lindex $setting 1] [get_ports scan_en]
  foreach name $names {
    set value [hold_surplus $name]
    if {$value > -1e8 && (![dict exists $surplus $name] || $value < [dict get $surplus $name])} {
      dict set surplus $name $value
    }
  }
}
set list [open $out/$::env(RECOVER_TO)_slow.txt w]
set kept 0
foreach name $names {
  if {![dict exists $surplus $name] || [dict get $surplus $name] >= $hold_margin} {
    puts $list $name
    incr kept
  }
}
close $list
puts "Slow corner: $kept of [llength $names] hold buffers keep the margin without their delay"
