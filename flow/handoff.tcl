set corners $::env(CORNER)
source flow/$::env(LEVEL)/setup.tcl
read_db $build/final.odb

# timing view
# written like the partition's views, from constraints without
# set_driving_cell, because a driver on the clock port would be counted into
# every arc of the model, and on the parasitics that sign-off extracts
set source [open $::env(PNR_SDC)]
set view_sdc $::env(WORK)/${level}_$corners.view.sdc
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
read_spef $build/extracted.spef
write_timing_model -library_name ${level}_$corners -cell_name $level $::env(LIBERTY_OUT)
