# Top ECO spare modules, placed among the top's own cells and legalized
# with them

source $::env(TOP_CONFIG)
set out $::env(TOP_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ss
read_db $out/5_place.odb
source flow/eco_spares.tcl
set block [ord::get_db_block]

# Sites. A module whose site lies in a fence joins the fence's group.
write_spare_inputs $block $out/spare_cells.tsv $spare_registers
puts [exec $::env(PYTHON) flow/spare_sites.py --cells $out/spare_cells.tsv --aim $spare_reach_aim \
  --out $out/spare_sites.tsv]

# Modules, tied off and kept from every later repair
set spares [build_spare_modules $block $out/spare_sites.tsv $spare_module_cells $spare_tie_low $spare_tie_high]
global_connect
set_dont_touch [get_cells eco_spare_*]
report_spares $spares

# Legalized with the rest, then locked where they land
detailed_placement
check_placement -verbose
foreach inst $spares {
  $inst setPlacementStatus LOCKED
}

write_db $out/5_spares.odb
write_def $out/5_spares.def
