# LEVEL
MACROS = fakeram_256x64 fakeregfile_64x64
SYNTH_PARAMS =
SYNTH_BLACKBOXES =

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# FLOORPLAN
# The outline follows from the synthesized area (flow/vector_unit/outline.tcl): 52% with
# five hold buffers for each SRAM input and 10% for repair and the clock tree.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 0.54
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_R
export HOLD_BUFFERS_PER_INPUT = 5
export REPAIR_MARGIN = 0.10
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN HOLD_BUF_CELL \
    HOLD_BUFFERS_PER_INPUT REPAIR_MARGIN

# MACROS
# A keep-out of 2.16 um (8 rows) around each SRAM and a 10 um band for the boundary
# registers on the spine edge. Rows shorter than 14 um beside a macro get no taps.
export MACRO_KEEP_OUT = 2.16
export BOUNDARY_BAND = 10
export TAP_MIN_ROW = 14
# Macros sit where rows and M4 tracks meet, which happens every 8 rows.
export MACRO_ROW_SEARCH = 8
MACRO_SETTINGS := MACRO_ROW_SEARCH MACRO_KEEP_OUT BOUNDARY_BAND TAP_MIN_ROW

# PINS
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_MIN_DISTANCE = 2
export PIN_CORNER_AVOIDANCE = 2
PIN_SETTINGS := IO_PLACER_H IO_PLACER_V PIN_MIN_DISTANCE PIN_CORNER_AVOIDANCE

# TAPS
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# GRID
export GRID_M5_PITCH = 5.4
export GRID_M5_OFFSET = 0.3
export GRID_M6_PITCH = 5.4
export GRID_M6_OFFSET = 0.513
export GRID_SCRATCHPAD_M5_PITCH = 1.08
GRID_SETTINGS := GRID_M5_PITCH GRID_M5_OFFSET GRID_M6_PITCH GRID_M6_OFFSET GRID_SCRATCHPAD_M5_PITCH \
    MACRO_KEEP_OUT

# PLACEMENT
# A 3.24 um band at 30% density at each SRAM pin edge keeps room for about five hold
# buffers per input, 764 inputs in all.
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export HOLD_BAND_MASTERS = fakeram_256x64 fakeregfile_64x64
export HOLD_BAND = 3.24
export HOLD_BAND_DENSITY = 30

# Each lane group is held to a strip on its own side of the bank block during global
# placement, sized to hold the group at LANE_REGION_DENSITY percent. At 35% the strips
# reach to within a few um of the bank hold bands, so the lanes can sit near the banks.
export PLACE_REGIONS_SCRIPT = flow/vector_unit/lane_regions.tcl
export LANE_REGION_DENSITY = 35
PLACE_SETTINGS := PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT HOLD_BAND_MASTERS HOLD_BAND \
    HOLD_BAND_DENSITY MACRO_KEEP_OUT PLACE_REGIONS_SCRIPT LANE_REGION_DENSITY

# SPARE CELLS
# 24 groups of 15 cells, 360 cells or 1.0% of the 35,963 cells of the routed unit of
# release 1.1. One group for each region where a late fix is likely, the rest by the
# regions' cell counts (flow/spares.tcl).
export SPARE_GROUPS = 24
export SPARE_REGIONS = sequencer:u_sequencer.,u_operation_queue. \
    clock_control:u_clock_control.,u_kb_receive_gate.,u_dma_receive_gate. dma_port:u_dma_port. \
    lane0:g_lane[0]. lane1:g_lane[1]. lane2:g_lane[2]. lane3:g_lane[3].

# SCAN
export SCAN_MAX_LENGTH = 275
export SCAN_SYNC_FIRST_STAGE = *.meta*
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
SCAN_SETTINGS := SCAN_MAX_LENGTH SCAN_SYNC_FIRST_STAGE SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER

# CLOCK TREE
# The root gate stands ROOT_GATE_OFFSET inside the core from the clk pin. The tree is
# built of BUFx12f in LVT and priced on M5, where it is routed, instead of the platform's
# average over all layers. A leaf drives at most 30 registers within 50 um, which keeps
# the slow-corner slew at the registers under 45 ps. The skew bound leaves half of the
# unit's 80 ps for routing and the SRAM branches.
export CLOCK_WIRE_LAYER = M5
export ROOT_CLOCK_GATE = u_clock_control.u_root_gate.u_icg
export ROOT_GATE_OFFSET = 1.0
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 50
CTS_SETTINGS := CLOCK_WIRE_LAYER ROOT_CLOCK_GATE ROOT_GATE_OFFSET CTS_BUF_LIST CTS_ROOT_BUF \
    CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_TREE_TOOL_OPTIONS

# TIMING REPAIR
# After the tree and after global routing, margins in picoseconds. The test controls are
# constant in every mode, and their trees are repaired with that lifted. With the spare
# cells in, a setup margin of 10 left the lanes' multiplier paths at +23.9 ps after
# routing, against +34.0 in release 1.1; a margin of 25 gave +47.9 ps, with hold at FF
# +9.0 ps and 8 um2 more cells (runs/spares_1.rst).
export SETUP_MARGIN = 25
export HOLD_MARGIN = 10
export TEST_CONTROL_PORTS = scan_en test_mode
REPAIR_SETTINGS := SETUP_MARGIN HOLD_MARGIN

# GLOBAL ROUTE
# The platform's own share of capacity held back on every layer.
export GLOBAL_ROUTE_ADJUSTMENT = 0.25
GLOBAL_ROUTE_SETTINGS := GLOBAL_ROUTE_ADJUSTMENT

# DETAILED ROUTE
export DETAIL_ROUTE_ITERATIONS = 64
DETAIL_ROUTE_SETTINGS := DETAIL_ROUTE_ITERATIONS

# FILL
# A gap takes the filler of its neighbours' threshold voltage.
export FILL_CELLS = $(foreach flavour,R L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# GDS
# The SRAMs have no layout in the kit. The via layers V1 to V5 must hold the routing's vias.
export GDS_ALLOW_EMPTY = fake.*
export GDS_VIA_LAYERS = 21/0,25/0,35/0,45/0,55/0
