# ECO patch stage: the patch wired into the base top's routed database,
# with the changed nets' wires taken off for the scratch route

source $::env(TOP_CONFIG)
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_db $base/6_final.odb
source flow/eco/rewire.tcl

foreach name [split [string trim [read [open $out/eco/changed_nets.txt]]] \n] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_db $out/6_1_rewire.odb
write_def $out/6_1_rewire.def
