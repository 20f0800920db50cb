set corners {slow fast}
source flow/mud_solver/setup.tcl

# the settings of the metal-only stage (Architecture and floorplan, Spare
# cells): the spare groups' reach, and the most that a setup end point may
# lose against the base
set edit_list eco/mud_solver.eco
set spare_reach 25
set setup_fall_ps 5
source flow/metal_eco.tcl
