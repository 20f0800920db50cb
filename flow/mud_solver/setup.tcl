set level mud_solver
set build build/$level
source flow/common.tcl

read_libraries
bar_cells

set signal_layers M2-M6
set clock_layers M4-M6
