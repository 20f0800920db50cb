set level mud_top
set build build/$level
source flow/common.tcl
source flow/corners.tcl
source_hooks

# the partition by its abstract and a timing view for each corner
if {![info exists corners]} {
    set corners slow
}
set block_views [list build/mud_solver/mud_solver.lef [dict create \
    slow build/mud_solver/mud_solver_slow.lib \
    fast build/mud_solver/mud_solver_fast.lib \
    typical build/mud_solver/mud_solver_typical.lib]]
read_corner_libraries $corners
bar_cells

set signal_layers M2-M7
set clock_layers M4-M7
