include = "signoff/mud_top.limits.toml"
design = "designs/mud_top.json"

# the partition's timing views, one for each corner
[vars]
solver_slow = "build/mud_solver/mud_solver_slow.lib"
solver_typical = "build/mud_solver/mud_solver_typical.lib"
solver_fast = "build/mud_solver/mud_solver_fast.lib"

[files]
synth = "build/synth/mud_top/mud_top.v"
def = "build/mud_top/final.def"
gds = "build/mud_top/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# memories inside the partition, which the top simulates as its rtl
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "mud_solver"
lef = "build/mud_solver/mud_solver.lef"
gds = "build/mud_solver/final.gds"
lib = { slow = "$solver_slow", typical = "$solver_typical", fast = "$solver_fast" }

[[mode]]
name = "func"
sdc = ["constraints/mud_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

[power]
workload = "test=workload"

# this release's hold goal, above the requirement's 0 ps, at every corner
# in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.005

