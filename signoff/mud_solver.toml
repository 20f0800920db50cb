include = "signoff/mud_solver.limits.toml"
design = "designs/mud_solver.json"

[files]
synth = "build/synth/mud_solver/mud_solver.v"
def = "build/mud_solver/final.def"
gds = "build/mud_solver/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# the top's reorder buffer, simulated around the partition in the top's bench
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/mud_solver.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_solver.shift.sdc"]

# port budgets of the partition, derived in the constraints document
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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

