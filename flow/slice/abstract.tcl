# Slice abstract for the top: outline, pins and blockages from the routed slice

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $out/6_final.odb

write_abstract_lef -bloat_occupied_layers $out/$design.lef
