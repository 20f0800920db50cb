set level mud_solver
set build build/$level
source flow/common.tcl
source flow/corners.tcl
source_hooks

if {![info exists corners]} {
    set corners slow
}
read_corner_libraries $corners
bar_cells

set signal_layers M2-M6
set clock_layers M4-M6
