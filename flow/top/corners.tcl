# Cells and slice views at the slow and fast corners, for the stages that
# repair hold as well as setup

source flow/top/read_cells.tcl
read_top_lefs
define_corners slow fast
read_top_libs ss -corner slow
read_top_libs ff -corner fast
