set corners {slow fast}
source flow/mud_top/setup.tcl

# the flow's extraction reads hold at most 9.0 ps better than sign-off at FF
# (release 1.0's final layout), so hold is repaired up to 9 ps
set hold_floor 9
source flow/eco.tcl
