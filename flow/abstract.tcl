source flow/$::env(LEVEL)/setup.tcl
load_stage 4_place_detail

# the block is opaque to the top on every layer it uses, so the top routes
# over it only above m6
write_abstract_lef -bloat_occupied_layers $build/$level.lef

estimate_parasitics -placement
write_timing_model -library_name ${level}_slow -cell_name $level $build/${level}_slow.lib
