# LEVEL
# The units are black boxes here, placed from the unit's abstract and timing model.
MACROS = fakeram7_256x256
SYNTH_PARAMS =
SYNTH_BLACKBOXES = vector_unit
BLOCK_LEFS = $(BUILD)/vector_unit/views/vector_unit.lef
BLOCK_LIBS = $(BUILD)/vector_unit/views/vector_unit_ss.lib

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# FLOORPLAN
# Two unit columns on either side of the spine and two unit rows on either side of the
# channel (flow/vector_cluster/outline.tcl). The channel carries the command port and APB
# from the west edge to the spine: 149 pins on M4 and M6 take about 9 um of the west edge.
# It is drawn at 11.88 um (44 rows), and the north units may come up to 2.16 um closer
# when their pins are put on track, so it ends between 9.72 and the 12 um allowed.
# The spine is 72 um wide. A kernel buffer blocks M1 to M4 and faces one unit's broadcast
# and load pins across a strip that holds that unit's link registers and the buffer's own
# port. At 60 um the strips were 13.4 um wide, and global routing overflowed in them (1,841
# nets across the edges of one strip against 1,932 tracks). At 72 um they are 19.4 um.
export SPINE_WIDTH = 72.036
export CHANNEL_WIDTH = 11.88
export CORE_MARGIN = 2.7
FLOORPLAN_SETTINGS := SPINE_WIDTH CHANNEL_WIDTH CORE_MARGIN

# MACROS
# The kernel buffers stand in the spine, A above the channel and B below it, each a
# KERNEL_GAP from the channel so that the command front end and APB crossing fit at the
# channel mouths.
export MACRO_KEEP_OUT = 2.16
export KERNEL_GAP = 20.25
# Macros sit where rows and M4 tracks meet, which happens every 8 rows.
export MACRO_ROW_SEARCH = 8
MACRO_SETTINGS := MACRO_ROW_SEARCH MACRO_KEEP_OUT KERNEL_GAP

# PINS
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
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
export GRID_M7_PITCH = 10.8
# Over the units M7 takes two more strap pairs in each pitch. With one pair, the static
# drop at a unit read 2.2% against the top's 1.9%, since sign-off draws a unit's current
# at its middle, through the few M7 straps there.
export GRID_M7_EXTRA = 2
export GRID_MESH_PITCH = 50
# The VSS bumps stand 20 um from the core's corner, so that six bump columns of each net
# fit the core's 307 um.
export GRID_MESH_OFFSET = 20
# The mesh's straps are as wide as the kit allows on M8 and M9 (2 um), 1.2 um apart
# within a band (the grid generator drops a strap at the 1 um minimum). With one 1.6 um
# strap of each net every 50 um, sign-off read a static drop of 6.2% (43 mV, limit 1.9%),
# most of it on M8 beside the bumps and on the M7 straps between M8 rows. Five M9 straps
# make a 14.8 um band under each 16 um bump, and M8 has three straps of each net every
# 25 um.
export MESH_STRAP_WIDTH = 2
export MESH_STRAP_PITCH = 3.2
export MESH_M9_STRAPS = 5
export MESH_M8_STRAPS = 3
export MESH_M8_PITCH = 25
GRID_SETTINGS := GRID_M5_PITCH GRID_M5_OFFSET GRID_M6_PITCH GRID_M6_OFFSET GRID_M7_PITCH GRID_M7_EXTRA \
    GRID_MESH_PITCH GRID_MESH_OFFSET MESH_STRAP_WIDTH MESH_STRAP_PITCH MESH_M9_STRAPS \
    MESH_M8_STRAPS MESH_M8_PITCH MACRO_KEEP_OUT

# BUMPS
# Sign-off feeds the grid at the bumps (scripts/bump_sources.py). A bump pad of 16 um
# feeds the M9 straps of its band under it, at points 2 um apart.
BUMP_SIZE = 16
BUMP_POINT_STEP = 2

# PLACEMENT
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export HOLD_BAND_MASTERS = fakeram7_256x256
export HOLD_BAND = 3.24
export HOLD_BAND_DENSITY = 30
PLACE_SETTINGS := PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT HOLD_BAND_MASTERS HOLD_BAND \
    HOLD_BAND_DENSITY MACRO_KEEP_OUT

# SPARE CELLS
# 22 groups of 15 cells, 330 cells or 1.0% of the 33,099 cells of the routed cluster of
# release 1.1. One group for each region where a late fix is likely, the rest by the
# regions' cell counts (flow/spares.tcl). The AXI masters are u_dma.u_read and
# u_dma.u_write, the DMA engine the rest of u_dma.
export SPARE_GROUPS = 22
export SPARE_REGIONS = registers:u_apb_registers.,u_core_registers.,u_apb_bridge. \
    frontend:u_frontend. axi_read:u_dma.u_read. axi_write:u_dma.u_write. dma:u_dma. \
    events:u_events. broadcast:u_broadcast.

# SCAN
export SCAN_MAX_LENGTH = 275
export SCAN_SYNC_FIRST_STAGE = *.meta*
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
SCAN_SETTINGS := SCAN_MAX_LENGTH SCAN_SYNC_FIRST_STAGE SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER

# CLOCK TREE
# clk enters on the north edge and reaches the four units' clk pins, the spine's free
# registers and the root gates of the DMA, kernel buffer and BIST branches. The builder
# takes each unit's clk pin as a sink with the insertion delay of the unit's timing view,
# so it drives the pin early by that much and the spine's registers meet the units'
# registers. The cells and the wire estimate are the unit's. The skew bound holds the
# spine against the units' pins with half of the cluster's 100 ps, and leaves the rest to
# the unit's own spread and to routing.
export CLOCK_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 50
# The view's insertion delay lies near the unit's latest register, so the builder left the
# units' registers about 12 ps before the top's at FF (flat timing of cluster_route_4).
# After the tree, each unit's clk pin takes delay cells until the middle of its registers,
# read from the view, is nearest the top's mean (flow/vector_cluster/unit_clocks.tcl).
export UNIT_CLOCK_DELAY_CELL = BUFx12f_ASAP7_75t_L
CTS_SCRIPTS = flow/vector_cluster/cts.tcl flow/vector_cluster/unit_clocks.tcl $(LAYOUT_HOOK) $(ESTIMATE_HOOK)
CTS_SETTINGS := CLOCK_WIRE_LAYER CTS_BUF_LIST CTS_ROOT_BUF CTS_MAX_SKEW CTS_CLUSTER_SIZE \
    CTS_CLUSTER_DIAMETER CLOCK_TREE_TOOL_OPTIONS UNIT_CLOCK_DELAY_CELL ESTIMATE_FROM_RULES

# TIMING REPAIR
# Margins in picoseconds, after the tree and after global routing, at SS and FF.
# The wire estimates follow the extraction rules. Without them the global routes put the
# tree 44 ps later than extraction, with twice its spread, and hold moved by up to 30 ps
# from the estimate to the extracted layout. With them, scan and register paths moved by
# at most 5 ps in 99% of cases and 14 ps at worst, so the margin of every path is that of
# the unit, 10 ps.
# A port's hold is timed against the registers' mean arrival with no common clock path,
# and the command data cross the west channel, where detailed routing took up to 17 ps
# from the estimate. The command data keep 30 ps, which leaves the 8 ps of the blocks
# after that loss and about 5 ps of offset between the units' registers and the top's in
# flat timing. The AXI read data and response keep 15 ps against their loss of up to 7 ps.
# With the spare cells in, a setup margin of 10 left the command data's input paths at
# +52.7 ps after routing, against +70.6 in release 1.1; a margin of 25 gave +61.0 ps with
# hold at FF unchanged (runs/spares_1.rst).
export ESTIMATE_FROM_RULES = 1
export SETUP_MARGIN = 25
export HOLD_MARGIN = 10
export HOLD_PORT_MARGINS = cmd_data* 30 m_axi_r* 15 m_axi_b* 15
# The scan inputs are held at 0 in func as well, and drive the units' chains across the
# spine, so their nets are repaired for slew with the other test controls.
export TEST_CONTROL_PORTS = scan_en test_mode scan_in*
REPAIR_SETTINGS := SETUP_MARGIN HOLD_MARGIN HOLD_PORT_MARGINS ESTIMATE_FROM_RULES

# Shift and capture time for hold what func leaves untimed: the scan inputs into the first
# flop of each chain, the resets, whose synchronizers are bypassed, and every path into or
# out of the APB registers, which the clock multiplexer puts on clk. The hold of these
# paths is repaired once more on the global routes with the shift constraints.
export TEST_HOLD_MODE = shift
export TEST_HOLD_PORTS = scan_in* rst_n presetn
export TEST_HOLD_CLOCK_ROOTS = u_apb_clock_mux.u_mux
# From the global routes to sign-off these paths lost 11 ps at FF in the first layout
# with spares (+12.3 ps at the stage, +1.3 ps in sign-off's shift and capture), against
# 3 ps in release 1.1 (+10.2, +7.4). They are repaired to 20 ps (runs/spares_1.rst). The
# paths out of the APB registers into clk's were left to func until then, which leaves
# them untimed.
export TEST_HOLD_MARGIN = 20

# GLOBAL ROUTE
export GLOBAL_ROUTE_ADJUSTMENT = 0.25
GLOBAL_ROUTE_SETTINGS := GLOBAL_ROUTE_ADJUSTMENT

# DETAILED ROUTE
# Signals and clocks on M2 to M7, under the M8 and M9 mesh.
export DETAIL_ROUTE_ITERATIONS = 64
DETAIL_ROUTE_SETTINGS := DETAIL_ROUTE_ITERATIONS

# ECO
# A routed layout can take hold buffers after chosen ports, in a stage of its own that
# runs only when ECO_HOLD_PORTS names some (flow/eco.tcl). With the command data repaired
# to their own hold margin, no port needs one: the two buffers that cluster_route_4 put
# after cmd_data[27] then only took setup from it, down to the cluster's worst +16.3 ps.
export ECO_HOLD_PORTS =
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_STAGES = 2
ECO_SCRIPT := $(if $(strip $(ECO_HOLD_PORTS)),flow/eco.tcl)
ECO_SETTINGS := ECO_HOLD_PORTS ECO_HOLD_CELL ECO_HOLD_STAGES

# FILL
export FILL_CELLS = $(foreach flavour,R L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# GDS
# The kernel buffers have no layout in the kit and stay empty cells. Each unit instance
# takes the routed unit's own GDS. The via layers V1 to V8 must hold the routing's and the
# grid's vias.
export GDS_ALLOW_EMPTY = fake.*
export GDS_VIA_LAYERS = 21/0,25/0,35/0,45/0,55/0,65/0,75/0,85/0
BLOCK_GDS = $(BUILD)/vector_unit/final/vector_unit.gds
