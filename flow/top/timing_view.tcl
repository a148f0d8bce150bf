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
# pipes to one insertion delay. The slices' registers count at each
# instance's clock pin arrival plus the slice's own mean.
set found [::clock_arrival::sinks core_clk]
if {[dict size $found] != 1} {
  error "clock reference: expected one corner of core_clk arrivals, found [dict size $found]"
}
set top_arrivals [dict get $found [lindex [dict keys $found] 0]]
set top_registers [dict size $top_arrivals]
set sum [tcl::mathop::+ {*}[dict values $top_arrivals]]

# Slice mean of this corner
set slice_libs [dict create ss TOP_SLICE_LIB tt TOP_SLICE_LIB_TT ff TOP_SLICE_LIB_FF]
set slice_summary [file rootname $::env([dict get $slice_libs $corner])].clock
set summary [open $slice_summary]
set line [gets $summary]
close $summary
if {[scan $line "registers %d mean %f" slice_registers slice_mean] != 2} {
  error "clock reference: unparsed $slice_summary: $line"
}

# Slice clock pins, midway between early and late as for the top's registers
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
  puts [format "clock reference: %s at %.2f, its registers at %.2f" [get_full_name $pin] $arrival \
    [expr {$arrival + $slice_mean}]]
  set sum [expr {$sum + $slice_registers * ($arrival + $slice_mean)}]
}

set registers [expr {$top_registers + [llength $slices] * $slice_registers}]
set mean [expr {$sum / $registers}]
puts [format "clock reference: top %d registers at %.2f, %d slices of %d, mean %.2f over %d" $top_registers \
  [::clock_arrival::mean $top_arrivals] [llength $slices] $slice_registers $mean $registers]
set summary [open $out/${design}_$corner.clock w]
puts $summary "registers $registers mean [format %.2f $mean]"
close $summary
puts [exec $::env(PYTHON) flow/clock_tree_path.py --lib $out/${design}_$corner.lib --pin clk --arrival $mean]
