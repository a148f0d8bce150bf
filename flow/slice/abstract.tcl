# Slice abstract for the top: outline, pins and blockages from the routed slice

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)

source flow/slice/read_cells.tcl
read_slice_lefs
read_db $out/6_final.odb

write_abstract_lef -bloat_occupied_layers $out/$design.lef
