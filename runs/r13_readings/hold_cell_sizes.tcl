# Each hold cell behind a slice input one size smaller, where the fast
# corner keeps the routed hold margin, on sign-off's own database

set build $::env(BUILD)
set corner $::env(CORNER)
set list_file $::env(LIST)
set margin 6
set signoff $build/signoff/opc_slice
set cells $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sign-off's inputs
foreach lib [glob $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT}_${corner}_nldm_*.lib.gz] {
  read_liberty $lib
}
foreach lib [glob $signoff/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_${corner}_nldm_*.lib] {
  read_liberty $lib
}
read_liberty $cells/fakeregfile_128x64.lib
read_liberty $cells/fakeram_256x64.lib
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/$corner.spef
set ::clock_tree_built 1
cd $::env(ROOT)
source constraints/opc_slice_func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Hold cells within four cells of an input port
set held {}
foreach port [get_ports -filter "direction == input"] {
  foreach inst [get_fanout -from $port -flat -only_cells -levels 4] {
    if {[string match HB* [get_property $inst ref_name]]} {
      dict set held [get_full_name $inst] 1
    }
  }
}
puts "input hold cells [dict size $held], worst setup [sta::format_time [sta::worst_slack_cmd max] 2]"
set smaller {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

# Fast corner: keep a smaller cell only where every end behind it keeps the margin
if {$corner eq "FF"} {
  set out [open $list_file w]
  foreach name [dict keys $held] {
    set inst [get_cells $name]
    set from [get_property $inst ref_name]
    if {![dict exists $smaller $from]} {
      continue
    }
    replace_cell $inst [dict get $smaller $from]
    set worst 1e9
    foreach pin [get_fanout -from [get_pins $name/Y] -flat -endpoints_only] {
      set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    if {$worst >= $margin} {
      puts $out "$name [dict get $smaller $from] [format %.1f $worst]"
    } else {
      replace_cell $inst $from
    }
  }
  close $out
  puts "worst hold after [sta::format_time [sta::worst_slack_cmd min] 2]"
}

# Slow corner: setup with the list applied
if {$corner eq "SS"} {
  set in [open $list_file]
  set rows [split [string trim [read $in]] \n]
  close $in
  foreach row $rows {
    replace_cell [get_cells [lindex $row 0]] [lindex $row 1]
  }
  puts "swapped [llength $rows], worst setup after [sta::format_time [sta::worst_slack_cmd max] 2]"
  report_checks -path_delay max -through [get_ports -filter "direction == input"] -group_path_count 3 -format end
}
