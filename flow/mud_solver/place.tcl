source flow/mud_solver/setup.tcl
load_stage 2_power

# first placement, only to order the scan chains
set density 0.65
global_placement -density $density

set scan_blocks {}
source flow/scan_stitch.tcl

# port buffers
# the top's wires from these pins to its result chain are longer than the
# block's own load, so each output gets a strong driver of its own; each
# input gets a buffer too, so that no port meets logic directly
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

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
