source flow/load_corners.tcl
source flow/checks.tcl
source flow/stage_report.tcl
source flow/repair.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# HOLD BUFFERS
# Each port of ECO_HOLD_PORTS gets a chain of ECO_HOLD_STAGES cells of ECO_HOLD_CELL
# between it and its loads, placed beside the loads. The placed cells are legalized and
# only the nets that changed lose their wires before the incremental routes.
global_route -start_incremental
set touched {}
foreach name $::env(ECO_HOLD_PORTS) {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$port getNet]
    lappend touched $net
    for {set stage 0} {$stage < $::env(ECO_HOLD_STAGES)} {incr stage} {
        set first ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set first [[$iterm getInst] getBBox]
                break
            }
        }
        if {$first eq ""} {
            error "eco: $name drives no cell"
        }
        set location [list [expr {[$first xMin] / double([$block getDbUnitsPerMicron])}] \
            [expr {[$first yMin] / double([$block getDbUnitsPerMicron])}]]
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_HOLD_CELL) \
            -location $location -buffer_name eco_hold -net_name eco_hold]
        set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
        lappend touched $net
        puts "eco: [get_full_name $buffer] on $name, stage [expr {$stage + 1}], at $location"
    }
}
detailed_placement
check_placement -verbose
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# CHECKS
set stream [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "eco route: $violations violations left"
check_antennas -report_file $reports/eco_antennas.rpt
check_macros $::env(MACRO_KEEP_OUT)
check_supplies
estimate_parasitics -global_routing
stage_report 12_eco
set stream [open $reports/12_eco_figures.txt a]
puts $stream "route_violations $violations"
close $stream
if {$violations} {
    error "eco: $violations routing violations left"
}

write_db $::env(STAGE_OUTPUT)
