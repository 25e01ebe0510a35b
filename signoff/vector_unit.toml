include = "signoff/vector_unit.limits.toml"
design = "designs/vector_unit.json"

[files]
synth = "build/vector_unit/synth/synth.v"
def = "build/vector_unit/final/vector_unit.def"
gds = "build/vector_unit/final/vector_unit.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vector_unit.drive.sdc", "constraints/vector_unit.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vector_unit.drive.sdc", "constraints/vector_unit.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vector_unit.drive.sdc", "constraints/vector_unit.sdc"]

# PORT BUDGETS
# Every unit port is registered on both sides of the boundary, and the cluster side
# takes 60% of the period.
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the unit has no synchronizer, clock mux or reset bypass for test mode to act on; the port keeps the test interface of both levels alike"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=full_load"
