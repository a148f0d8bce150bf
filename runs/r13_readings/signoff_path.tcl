# One port path of the slice on sign-off's own database, parasitics and Liberty

set build $::env(BUILD)
set corner $::env(CORNER)
set signoff $build/signoff/opc_slice
set cells $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sign-off's inputs
foreach lib [glob $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT}_${corner}_nldm_*.lib.gz] {
  read_liberty $lib
}
foreach lib [glob $signoff/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_${corner}_nldm_*.lib] {
  read_liberty $lib
}
read_liberty $cells/fakeregfile_128x64.lib
read_liberty $cells/fakeram_256x64.lib
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/$corner.spef

# Constraints after the parasitics, as sign-off reads them, so that the
# port budgets count from the register nearest the wired mean arrival
set ::clock_tree_built 1
cd $::env(ROOT)
source constraints/opc_slice_func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
puts "mean clock arrival [mean_clock_arrival core_clk], reference [array names ::clock_arrival::chosen]"

set port [get_ports $::env(PORT)]
set register [get_pins $::env(REGISTER)/D]
foreach side {max min} {
  report_checks -path_delay $side -through $port -to $register -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1
}
