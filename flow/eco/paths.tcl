# Slack of the paths that the ECO made or changed, and of every register on
# the clock leaves that it touched, in one mode at one corner

source $::env(TOP_CONFIG)
set out $::env(ECO_PATHS_DB)
set table_path $::env(ECO_PATHS_TABLE)
set mode $::env(TOP_MODE)
set corner $::env(VIEW_CORNER)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs $corner
read_db $out/6_final.odb

# Parasitics go in ahead of the constraints, so that the port budgets count
# from the reference register as the routed wires place it (see the R13
# record's third reading).
set parasitics [file rootname $table_path].spef
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
file delete $parasitics
set ::clock_tree_built 1
read_sdc constraints/opc_top_$mode.sdc
set_propagated_clock [all_clocks]

set table [open $table_path w]
puts $table "group\tpin\tsetup_ps\thold_ps"

proc slack_ps {pin check} {
  set paths [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# Endpoints and spare cells that the ECO wired, as ECO_PATHS_PINS lists them
foreach {group name pin} $::env(ECO_PATHS_PINS) {
  regsub -all {([][])} $name {\\\1} pattern
  set inst [get_cells -quiet $pattern]
  if {$inst eq ""} {
    error "eco paths: no instance $name"
  }
  set target [get_pins -of_objects $inst -filter "name == $pin"]
  puts $table "$group\t$name/$pin\t[slack_ps $target max]\t[slack_ps $target min]"
}

# Registers on the clock leaves that the ECO rewired
foreach leaf $::env(ECO_PATHS_LEAVES) {
  foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set data [get_pins -of_objects $inst -filter "name == D"]
    if {$data eq ""} {
      continue
    }
    puts $table "leaf $leaf\t[get_full_name $inst]/D\t[slack_ps $data max]\t[slack_ps $data min]"
  }
}
close $table
