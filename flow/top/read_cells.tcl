# Technology, cells and the slice's abstract, and Liberty of one corner

proc read_top_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(TOP_SLICE_LEF)] {
    read_lef $lef
  }
}

# read_top_libs ss|tt|ff ?read_liberty options?
proc read_top_libs {corner args} {
  set cells [dict create ss LIBS_SS tt LIBS_TT ff LIBS_FF]
  set slice [dict create ss TOP_SLICE_LIB tt TOP_SLICE_LIB_TT ff TOP_SLICE_LIB_FF]
  foreach lib [concat $::env([dict get $cells $corner]) $::env([dict get $slice $corner])] {
    read_liberty {*}$args $lib
  }
}
