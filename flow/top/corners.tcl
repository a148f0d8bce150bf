# Cells and slice views at the slow and fast corners, for the stages that
# repair hold as well as setup

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TOP_SLICE_LEF)] {
  read_lef $lef
}
define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(TOP_SLICE_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(TOP_SLICE_LIB_FF)] {
  read_liberty -corner fast $lib
}
