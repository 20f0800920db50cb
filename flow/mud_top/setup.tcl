set level mud_top
set build build/$level
source flow/common.tcl

read_libraries
read_lef build/mud_solver/mud_solver.lef
read_liberty build/mud_solver/mud_solver_slow.lib
bar_cells

set signal_layers M2-M7
set clock_layers M4-M7
