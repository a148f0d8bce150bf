# Power and static drop of a level at one window of a simulation

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $::env(KIT_RC)
source $::env(ROUTER_STEPS)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# Window bounds from the bench's log, in the dump's own time steps
set window $::env(POWER_WINDOW)
set log [open $::env(POWER_LOG)]
set text [read $log]
close $log
if {![regexp "WINDOW $window begins at (\[0-9.\]+) ns" $text -> begin_ns] ||
    ![regexp "WINDOW $window ends at (\[0-9.\]+) ns" $text -> end_ns]} {
  error "no window $window in $::env(POWER_LOG)"
}
set dump [open $::env(POWER_VCD)]
set header [read $dump 4000]
close $dump
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end} $header -> step unit]} {
  error "no time scale in $::env(POWER_VCD)"
}
set steps_per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0} $unit] / $step}]
set begin [expr {round($begin_ns * $steps_per_ns)}]
set end [expr {round($end_ns * $steps_per_ns)}]

read_activity_window $::env(POWER_SCOPE) $begin $end $::env(POWER_VCD)
report_activity_annotation
report_power
report_power -format json > $::env(POWER_JSON)
puts "POWER $window [format %.1f [expr {$end_ns - $begin_ns}]] ns"

# The memories' Liberty power is a placeholder, which the check replaces
# with the specification's figures, so their own share is written apart.
set memories [get_cells -quiet -filter "ref_name =~ fakeregfile_* || ref_name =~ fakeram_*"]
if {[llength $memories] > 0} {
  report_power -instances $memories -format json > $::env(POWER_MEMORY_JSON)
} else {
  set empty [open $::env(POWER_MEMORY_JSON) w]
  puts $empty {[]}
  close $empty
}

# Static drop of each supply. M8 and M9 carry no resistance in the
# platform, which stops the analysis, so they take the extraction rules'.
if {$::env(POWER_IR) ne ""} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {$::env(POWER_BUMPS) ne ""} {
    lassign $::env(POWER_BUMPS) pitch size interval
    set_pdnsim_source_settings -bump_dx $pitch -bump_dy $pitch -bump_size $size -bump_interval $interval
  }
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage $::env(POWER_VOLTS)
    analyze_power_grid -net $net {*}$::env(POWER_IR)
  }
}
