# Layout picture of one level from a stage's DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The M5 to M9 straps would hide the cells, so the supply nets stay out of
# the picture. Macros, cells and pins are drawn as they are.
# PICTURE_AREA, when given, is the window to draw in um (x0 y0 x1 y1).
# Without it the die is drawn edge to edge, so that marks can be put on the
# picture afterwards by position.
set die [[ord::get_db_block] getDieArea]
set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
# PICTURE_CELLS_ONLY=1 leaves out the signal and clock wires and the fill
# and tap cells too, so that the logic shows under a routed level's wiring.
set wires {}
if {[info exists ::env(PICTURE_CELLS_ONLY)] && $::env(PICTURE_CELLS_ONLY) eq "1"} {
  set wires [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option [list {Instances/Physical/Fill cell} false] -display_option {Instances/Physical/Welltap false}]
}
save_image -width $::env(PICTURE_WIDTH) {*}$area {*}$wires \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
