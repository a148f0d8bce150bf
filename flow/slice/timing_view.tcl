# Slice timing view at one corner, written in a session of its own so that
# no other corner's delays leak into it

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libraries [dict create ss LIBS_SS tt LIBS_TT ff LIBS_FF]
foreach lib [concat $::env([dict get $libraries $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $out/5_place.odb
read_sdc $out/views.sdc
source $::env(KIT_RC)

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
