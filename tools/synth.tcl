# Synthesis of one level at the slow corner; its inputs come from tools.mk

set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Libraries and wires
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
read_lef $env(SYNTH_LEFS)
flow_source $env(SYNTH_RC)

# Registers stay as written so that sign-off can pair them with the RTL, and
# every flop keeps the polarity of its source for the equivalence checker.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set rtl_options [list -top $env(SYNTH_TOP)]
foreach folder $env(SYNTH_INCLUDE) {
  lappend rtl_options -include $folder
}
foreach module $env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)
link_design $env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
report_check_types -violators > $out/electrical.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
