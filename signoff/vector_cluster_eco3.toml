# ECO 3 on release 2.1's cluster (ECO 2's layout): AXI write data without waiting for
# AWREADY, and drained with the command queue's count of the same cycle, in metal alone on
# existing nets and the spare gates (eco/eco3). Grid, bumps and supply sources are release
# 2.0's.
include = ["signoff/vector_cluster_eco3.limits.toml", "signoff/vector_cluster.bumps.toml"]
design = "designs/vector_cluster_eco3.json"

[files]
synth = "build/vector_cluster_eco3/synth/synth.v"
def = "build/vector_cluster_eco3/final/vector_cluster.def"
gds = "build/vector_cluster_eco3/final/vector_cluster.gds"

# FROZEN
# Compared with release 2.1's final cluster. The ECO reconnects existing cells and spare
# gates and nothing else: no cell is added, removed, moved or resized, and the base layers,
# fill included, stay as they are.
[frozen]
start = "build/vector_cluster_eco2/final/vector_cluster.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ECO GOALS
# The list eco/eco3/spares.txt changes 33 nets before the layout is touched (the edit
# stage's eco_changed_nets.txt): 21 existing signal nets, 5 tie nets of the spare groups
# and 7 new outputs. The router also re-wires a few neighbours of a changed net, so the
# rerouted nets may exceed that count by a quarter, 8.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 41

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vector_cluster.drive.sdc", "constraints/vector_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vector_cluster.drive.sdc", "constraints/vector_cluster.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vector_cluster.drive.sdc", "constraints/vector_cluster.sdc"]

# PORT BUDGETS
# Scan and test ports have no budget in the specification. In the test modes they get the
# same 60% outside share as the unit's ports.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_pct = [0, 60]

# Scan outputs carry no function in func mode. A 10% outside share keeps them timed
# without holding the chain tails to a cross-die budget that no function needs.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 10]

# Scan inputs are held at 0 in func by case analysis. The bound stays as the token 10%
# outside share, so that a func delay set on them later is held to it.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 10]

# MACROS
[[macro]]
name = "vector_unit"
lef = "build/vector_unit/views/vector_unit.lef"
gds = "build/vector_unit/final/vector_unit.gds"
lib = { slow = "build/vector_unit/views/vector_unit_ss.lib", typical = "build/vector_unit/views/vector_unit_tt.lib", fast = "build/vector_unit/views/vector_unit_ff.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[extra_bench]]
top = "vector_cluster_bist_tb"
files = ["build/vector_cluster_eco3/src/model/vcl_model_pkg.sv", "build/vector_cluster_eco3/src/tb/vector_cluster_bist_tb.sv"]
plusargs = ["+stuck_macro=u_unit0.u_bank0.u_macro", "+stuck_macro=u_unit3.u_bank2.u_macro",
            "+stuck_macro=u_unit1.g_lane[3].u_lane.u_scratch.u_macro", "+stuck_macro=u_kbuf1.u_macro"]

[power]
workload = "test=full_load"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
         "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "AXI4 fixes the width of the address and length fields; every beat is 32-byte aligned and every burst holds at most 16 beats, so these bits are always 0"

# CROSSINGS
# In capture mode test_mode bypasses both reset synchronizers (reset_synchronizer), so
# the tester drives the reset pins as plain inputs that reach the flops directly.
[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["capture"]
reason = "test_mode selects the raw reset pins past their synchronizers; in capture the tester changes them only between capture pulses, with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_registers.request"]
reason = "four-phase request and acknowledge of the APB access to core-side registers, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.meta"]
reason = "APB reset pin into its synchronizer, which synchronizes assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_registers.u_core_pin_sync.meta", "u_core_reset.u_sync.meta"]
reason = "core reset pin into the core reset synchronizer, and into the pclk synchronizer that tells the APB side the core is in reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q"]
reason = "the synchronized core reset, reaching the pclk domain only through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
to = ["u_apb_registers.prdata", "u_apb_registers.pslverr"]
reason = "response held in the core domain from before the acknowledge rises until the request falls; the APB side samples it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.request_data", "u_apb_registers.request_index", "u_apb_registers.request_write"]
reason = "request fields held in the pclk domain while the request is high; the core side samples them only after the synchronized request"
