set level mud_top
set build build/$level
source flow/common.tcl
source flow/corners.tcl
source_hooks

# the partition by its abstract and a timing view for each corner; the
# layout stages take the views of the partition's base layout, everything
# else those of its final layout
if {![info exists corners]} {
    set corners slow
}
set solver_views build/mud_solver
if {[info exists ::env(SOLVER_VIEWS)]} {
    set solver_views $::env(SOLVER_VIEWS)
}
set block_views [list $solver_views/mud_solver.lef [dict create \
    slow $solver_views/mud_solver_slow.lib \
    fast $solver_views/mud_solver_fast.lib \
    typical $solver_views/mud_solver_typical.lib]]
read_corner_libraries $corners
bar_cells

set signal_layers M2-M7
set clock_layers M4-M7
