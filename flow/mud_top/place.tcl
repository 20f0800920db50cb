source flow/mud_top/setup.tcl
load_stage 2_power

# first placement, only to order the scan chains
set density 0.65
global_placement -density $density

set scan_blocks [lmap inst [instances_of_master mud_solver] {$inst getName}]
source flow/scan_stitch.tcl

# port buffers
# no port meets logic directly, and the egress outputs drive the demapper's
# wire across the die
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

global_placement -timing_driven -incremental -density $density
save_stage 3_place_global

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_placed_timing $build/4_place_detail
save_stage 4_place_detail
