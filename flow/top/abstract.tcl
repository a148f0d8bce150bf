# Top abstract: outline, pins and blockages from the final layout

source $::env(TOP_CONFIG)
set out $::env(TOP_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_db $out/6_final.odb

write_abstract_lef -bloat_occupied_layers $out/$design.lef
