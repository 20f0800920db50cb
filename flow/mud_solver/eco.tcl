set corners {slow fast}
source flow/mud_solver/setup.tcl

# the flow's extraction reads hold at most 4.9 ps better than sign-off at FF
# (release 1.0's final layout), so hold is repaired up to 5 ps
set hold_floor 5
source flow/eco.tcl
