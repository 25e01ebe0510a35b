source flow/load_corners.tcl
source flow/checks.tcl
source flow/stage_report.tcl
source flow/repair.tcl
source flow/vector_cluster/unit_clocks.tcl

set block [ord::get_db_block]

# ROUTER SETTINGS
# Settings of the router's own, which the database keeps for the later stages.
source $::env(LAYOUT_HOOK)

# PORT BUFFERS
# Every port that switches meets a buffer before any logic. Scan enable and test mode are
# held constant in every mode and keep their own buffer trees. The scan inputs are held
# at 0 in func, which the buffering passes by, but they switch in shift, so they are
# buffered with that case analysis lifted.
unset_case_analysis [get_ports scan_in*]
buffer_ports
foreach sdc $::env(SDC_FILES) {
    read_sdc_checked $sdc
}
repair_design_all_nets -placement
detailed_placement

# CLOCK TREE
# The units' clk pins are sinks with the insertion delay of the unit's timing view, so the
# builder drives each of them early by the unit's own latency. The kernel buffers' clock
# pins hang on leaf buffers of the kernel branch's register tree, beside the broadcast
# registers that they exchange data with, and get no macro tree of their own.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}$::env(CLOCK_TREE_TOOL_OPTIONS)

# The constraints are read again, so that the port delays count from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc_checked $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_unit_clocks $::env(UNIT_CLOCK_DELAY_CELL)

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    foreach corner {slow fast} {
        with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
        regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        puts "clock tree: [get_full_name $pin] arrives at $corner $early to $late ps"
    }
}
unit_clock_report 9_cts_built [register_arrivals]
stage_report 9_cts_built

# TIMING REPAIR
# Setup and hold at both corners, the fast one with the SRAMs' typical view and the units'
# fast view. Pin swaps and rebuilt logic are left out, so that the netlist stays close to
# the synthesized one for equivalence.
repair_timing_by_class
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_unconstrained_endpoints
check_macros $::env(MACRO_KEEP_OUT)
unit_clock_report 9_cts [register_arrivals]
stage_report 9_cts

write_db $::env(STAGE_OUTPUT)
