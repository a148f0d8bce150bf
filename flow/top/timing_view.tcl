# Top timing view and parasitics at one corner, in a session of its own so
# that no other corner's delays reach the view

source $::env(TOP_CONFIG)
set out $::env(TOP_OUT)
set corner $::env(VIEW_CORNER)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs $corner
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $out/views.sdc
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so the corners' parasitics
# differ only in the cells that drive them.
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# The clock pin's tree paths become the mean clock arrival over the
# registers of both levels, since the integrator balances the neighbouring
# pipes to one insertion delay. A slice's registers count at its clock pin
# arrival plus the slice's mean, moved by the slew at that pin along the
# slice Liberty's own tree path, which adds about 7 ps at the slow corner.
set slice_libs [dict create ss TOP_SLICE_LIB tt TOP_SLICE_LIB_TT ff TOP_SLICE_LIB_FF]
set slice_lib $::env([dict get $slice_libs $corner])

# Slice mean of this corner
set summary [open [file rootname $slice_lib].clock]
set line [gets $summary]
close $summary
if {[scan $line "registers %d mean %f" slice_registers slice_mean] != 2} {
  error "clock reference: unparsed [file rootname $slice_lib].clock: $line"
}

# Slice tree path against input slew
set handle [open $slice_lib]
set text [read $handle]
close $handle
set start [string first {pin("clk")} $text]
set path_table {max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
if {$start < 0 || ![regexp -start $start $path_table $text -> template values]} {
  error "clock reference: no maximum clock tree path of clk in $slice_lib"
}
set index_table [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
if {![regexp $index_table $text -> index]} {
  error "clock reference: no table template $template in $slice_lib"
}
set slice_slews [split $index ,]
set slice_paths [split $values ,]
unset text

proc slice_path {slew} {
  set slews $::slice_slews
  set last [expr {[llength $slews] - 1}]
  for {set i 1} {$i < $last && [lindex $slews $i] < $slew} {incr i} {}
  set low [lindex $slews $i-1]
  set high [lindex $slews $i]
  set from [lindex $::slice_paths $i-1]
  set to [lindex $::slice_paths $i]
  expr {$from + ($to - $from) * ($slew - $low) / ($high - $low)}
}

# Mean over both levels, each arrival midway between early and late
proc clock_reference {} {
  set found [::clock_arrival::sinks core_clk]
  if {[dict size $found] != 1} {
    error "clock reference: expected one corner of core_clk arrivals, found [dict size $found]"
  }
  set arrivals [dict get $found [lindex [dict keys $found] 0]]
  set sum [tcl::mathop::+ {*}[dict values $arrivals]]
  set registers [dict size $arrivals]

  set clock [lindex [get_clocks core_clk] 0]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set head "(core_clk ^) r "
  set slices [get_cells -filter "ref_name == opc_slice" *]
  if {[llength $slices] == 0} {
    error "clock reference: no opc_slice instances"
  }
  foreach slice $slices {
    set pin [get_pins [get_full_name $slice]/clk]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock reference: no core_clk arrival at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2 - $rise}]
    set slew [expr {([get_property $pin slew_min_rise] + [get_property $pin slew_max_rise]) / 2}]
    set inside [expr {$::slice_mean + [slice_path $slew] - [slice_path 0]}]
    puts [format "clock reference: %s at %.2f, slew %.1f, its registers at %.2f" [get_full_name $pin] $arrival \
      $slew [expr {$arrival + $inside}]]
    set sum [expr {$sum + $::slice_registers * ($arrival + $inside)}]
  }
  puts [format "clock reference: top %d registers at %.2f, %d slices of %d" $registers \
    [::clock_arrival::mean $arrivals] [llength $slices] $::slice_registers]
  incr registers [expr {[llength $slices] * $::slice_registers}]
  list $registers [expr {$sum / $registers}]
}

lassign [clock_reference] registers mean
puts [exec $::env(PYTHON) flow/clock_tree_path.py --lib $out/${design}_$corner.lib --pin clk --arrival $mean]

# The view leaves out the constraints' input drivers, whose delay and slew
# the integrator's own clock driver replaces. The flat check keeps them, so
# the mean with them is kept beside the reference for that comparison.
set constraints [open $::env(TOP_SDC)]
foreach line [split [read $constraints] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    eval $line
  }
}
close $constraints
lassign [clock_reference] registers driven

set summary [open $out/${design}_$corner.clock w]
puts $summary [format "registers %d mean %.2f driven %.2f" $registers $mean $driven]
close $summary
