# Slice finish: fill, final database, netlist and parasitics

source $::env(SLICE_CONFIG)
set out $::env(SLICE_OUT)

source flow/slice/read_cells.tcl
read_slice_lefs
read_db $out/6_5_recover.odb

# Every row is filled, with decap where it fits.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $netlist_physical_cells $out/6_final.v
