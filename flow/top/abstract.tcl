# Top abstract: outline, pins and blockages from the final layout

source $::env(TOP_CONFIG)
set out $::env(TOP_OUT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TOP_SLICE_LEF)] {
  read_lef $lef
}
read_db $out/6_final.odb

write_abstract_lef -bloat_occupied_layers $out/$design.lef
