# Top timing view and parasitics at one corner, in a session of its own so
# that no other corner's delays reach the view

source $::env(TOP_CONFIG)
set out $::env(TOP_OUT)
set corner $::env(VIEW_CORNER)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs $corner
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $out/views.sdc
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so the corners' parasitics
# differ only in the cells that drive them.
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
