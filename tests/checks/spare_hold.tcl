# Hold of each ECO spare in a routed database: dont_touch and placement status

read_db $::env(SPARE_DB)

set out [open $::env(SPARE_OUT) w]
puts $out "instance\tdont_touch\tstatus"
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match eco_spare_* $name]} {
    puts $out "$name\t[$inst isDoNotTouch]\t[$inst getPlacementStatus]"
  }
}
close $out
