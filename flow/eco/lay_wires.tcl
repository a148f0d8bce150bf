# ECO wires: the scratch route's wires of the changed nets laid into the
# patched database, every other wire as release 1.3 left it

source $::env(TOP_CONFIG)
set out $::env(ECO_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_db $out/6_1_rewire.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]

proc eco_wire_begin {name} {
  global block encoder
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco: net $name is missing or still has a wire"
  }
  $encoder begin [odb::dbWire_create $net]
}

proc eco_wire_path {layer_name} {
  global tech encoder
  $encoder newPath [$tech findLayer $layer_name] ROUTED
}

proc eco_wire_point {x y {extension ""}} {
  global encoder
  if {$extension eq ""} {
    $encoder addPoint $x $y
  } else {
    $encoder addPoint $x $y $extension
  }
}

proc eco_wire_rect {x1 y1 x2 y2} {
  global encoder
  $encoder addRect $x1 $y1 $x2 $y2
}

proc eco_wire_via {name} {
  global tech block encoder
  set via [$tech findVia $name]
  if {$via ne "NULL"} {
    $encoder addTechVia $via
  } else {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      error "eco: no via $name"
    }
    $encoder addVia $via
  }
}

proc eco_wire_end {} {
  global encoder
  $encoder end
}

source $out/eco/wires.tcl

write_db $out/6_2_route.odb
write_def $out/6_2_route.def
