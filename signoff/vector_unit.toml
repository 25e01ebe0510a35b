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

# The unit is tested where it stands, in the cluster's bench, whose RTL holds the kernel buffers.
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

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

# UNIT BENCH
# Drives the unit's own ports, where the cluster's ordering rules and its own operation
# count would otherwise hide the unit's busy flag and DMA traffic during operations.
[[extra_bench]]
top = "vector_unit_tb"
files = [
  "rtl/clock_gate.sv",
  "rtl/entry_fifo.sv",
  "rtl/kernel_fifo.sv",
  "rtl/unit_dma_port.sv",
  "rtl/unit_sequencer.sv",
  "rtl/unit_clock_control.sv",
  "rtl/unit_bist.sv",
  "rtl/bank_arbiter.sv",
  "rtl/bank_crossbar.sv",
  "rtl/sram_bank.sv",
  "rtl/sram_scratch.sv",
  "rtl/lane_multiplier.sv",
  "rtl/lane_accumulator.sv",
  "rtl/spill_adder.sv",
  "rtl/lane_round_saturate.sv",
  "rtl/vector_lane.sv",
  "rtl/vector_unit.sv",
  "models/fakeram_256x64.v",
  "models/fakeregfile_64x64.v",
  "model/vcl_model_pkg.sv",
  "tb/vector_unit_tb.sv",
]
plusargs = ["+test=ops", "+test=pressure +seed=1", "+test=pressure +seed=2"]
