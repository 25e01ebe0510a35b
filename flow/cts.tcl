source flow/load_corners.tcl
source flow/checks.tcl
source flow/stage_report.tcl
source flow/repair.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port that switches meets a buffer before any logic. Scan enable and test mode are
# held constant in every mode and keep their own buffer trees.
buffer_ports

# ROOT GATE
# The unit's root clock gate stands ahead of its whole tree, beside the clk pin, so that
# the tree starts at the pin. Global placement puts it among its enable logic instead.
set root [$block findInst $::env(ROOT_CLOCK_GATE)]
if {$root eq "NULL"} {
    error "no root clock gate $::env(ROOT_CLOCK_GATE)"
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set offset [expr {round($::env(ROOT_GATE_OFFSET) * $dbu)}]
set master [$root getMaster]
set gate_x [expr {$pin_x > ([$core xMin] + [$core xMax]) / 2 ? $pin_x - $offset - [$master getWidth] : $pin_x + $offset}]
$root setLocation $gate_x [expr {$pin_y - [$master getHeight] / 2}]

# DESIGN RULES
repair_design_all_nets -placement
detailed_placement
set box [$root getBBox]
set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
puts [format "clock tree: root gate %s %.1f um from the clk pin" [$root getName] $distance]

# CLOCK TREE
# CLOCK_TREE_TOOL_OPTIONS holds the builder's own options, its skew bound among them. The
# SRAM clock pins stay on the tree: the builder hangs them on leaf buffers of the
# register tree, beside the registers that they exchange data with, and builds no macro
# tree for them. Their arrivals are listed below against the registers'.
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

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        if {[$iterm getNet] ne "NULL" && [sta::is_clock $pin]} {
            foreach corner {slow fast} {
                with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
                regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
                puts "clock tree: [get_full_name $pin] arrives at $corner $early to $late ps"
            }
        }
    }
}
stage_report 9_cts_built

# TIMING REPAIR
# Setup and hold at both corners, the SRAMs with their typical view in both. The hold
# margin is kept for what extraction and the cluster's flat timing take from hold, and
# the setup margin for what global routing adds. Pin swaps and rebuilt logic are left
# out, so that the netlist keeps the synthesized structure for equivalence.
repair_timing_by_class
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# CHECKS
check_unconstrained_endpoints
check_macros $::env(MACRO_KEEP_OUT)
check_supplies
stage_report 9_cts

write_db $::env(STAGE_OUTPUT)
