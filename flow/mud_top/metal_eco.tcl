set corners {slow fast}
source flow/mud_top/setup.tcl

# the settings of the metal-only stage (Architecture and floorplan, Spare
# cells): the spare groups' reach, and the bounds on setup against the base
set edit_list eco/mud_top.eco
set spare_reach 25
set worst_setup_fall_ps 2
set setup_fall_ps 5
set setup_floor_ps 200
source flow/metal_eco.tcl
