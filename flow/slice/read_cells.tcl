# Technology, cells and macros, and Liberty of one corner

proc read_slice_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# read_slice_libs ss|tt|ff ?read_liberty options?
proc read_slice_libs {corner args} {
  set cells [dict create ss LIBS_SS tt LIBS_TT ff LIBS_FF]
  foreach lib [concat $::env([dict get $cells $corner]) $::env(MACRO_LIBS)] {
    read_liberty {*}$args $lib
  }
}
