# Routed ECO, first step: the top's clock leaves brought to the slices'
# mean on extracted wires at the slow corner, by threshold-flavour swaps
#
# The tree stage trims each leaf to the slices' mean on estimated wires,
# within 4 ps. After routing, extraction put the scheduler's leaves 5 to
# 13 ps ahead of the common mean again (R9's first build), which the issue
# inputs' setup pays for in flat timing. Swapping a leaf buffer or trim
# buffer between LVT and RVT moves its registers by a few ps with no cell
# moved and no wire changed. The aim is the slices' mean as flat timing
# finds it, the views' figure plus clock_swap_offset.

source $::env(TOP_CONFIG)
source $::env(ROUTER_STEPS)
set out $::env(TOP_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_top_libs ss
read_db $out/5_3_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
extract_for_timing $::env(KIT)/rcx_patterns.rules

source flow/top/clock_trim.tcl
set summary [open [string map {.lib .clock} $::env(TOP_SLICE_LIB)]]
set slice_mean [lindex [read $summary] 3]
close $summary
swap_leaf_flavours [ord::get_db_block] "" [expr {$slice_mean + $clock_swap_offset}] $clock_swap_tolerance

write_db $out/5_4_eco_clock.odb
