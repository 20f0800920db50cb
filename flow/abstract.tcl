set corners $::env(CORNER)
source flow/$::env(LEVEL)/setup.tcl

# views of the final layout, or of the base layout for the top's layout
# stages, so that a metal-only change of the partition leaves the top's
# layout as it was
if {[info exists ::env(ABSTRACT_STAGE)] && $::env(ABSTRACT_STAGE) eq "base"} {
    set layout base
    set parasitics $build/base.spef
    set views $build/base_views
} else {
    set layout final
    set parasitics $build/extracted.spef
    set views $build
}
file mkdir $views
read_db $build/$layout.odb

# the views' constraints lack set_driving_cell, because a driver on the clock
# port would be counted into every arc of the model
set source [open $::env(PNR_SDC)]
set view_sdc $views/abstract.$corners.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy $line
    }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# the views are timed on the extraction that sign-off makes of the same
# layout, as the router's own holds 8% more capacitance in this partition
read_spef $parasitics
write_timing_model -library_name ${level}_$corners -cell_name $level $views/${level}_$corners.lib

# the block is opaque to the top on every layer it uses, so the top routes
# over it only above m6
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
