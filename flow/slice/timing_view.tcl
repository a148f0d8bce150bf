# Slice timing view and parasitics at one corner, written in a session of its
# own so that no other corner's delays leak into the view

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)
set corner $::env(VIEW_CORNER)

source flow/slice/read_cells.tcl
read_slice_lefs
read_slice_libs $corner
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $out/views.sdc
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so the corners' parasitics differ
# only in the cells that drive them. They are read back after the
# constraints, whose loads would otherwise be timed wrongly.
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# The view's clock tree paths become the mean clock arrival at the
# registers, the reference of the port budgets, which the top's tree
# balances its own registers against
set sinks [dict get [::clock_arrival::sinks core_clk] [lindex [dict keys [::clock_arrival::sinks core_clk]] 0]]
set mean [mean_clock_arrival core_clk]
set summary [open $out/${design}_$corner.clock w]
puts $summary "registers [dict size $sinks] mean [format %.2f $mean]"
close $summary
puts [exec $::env(PYTHON) flow/clock_tree_path.py --lib $out/${design}_$corner.lib --pin clk --arrival $mean]
