source flow/load_corners.tcl
source flow/checks.tcl
source flow/stage_report.tcl
source flow/repair.tcl

# DETAILED ROUTE
# Signals and clocks stay within MIN_ROUTING_LAYER to MAX_ROUTING_LAYER, below the
# cluster's M7 straps. The violations left at the end go to route_drc.rpt.
set reports $::env(REPORTS_DIR)
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# CHECKS
set stream [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "detailed route: $violations violations left"
check_antennas -report_file $reports/route_antennas.rpt
check_macros $::env(MACRO_KEEP_OUT)
check_supplies
estimate_parasitics -global_routing
stage_report 12_detail_route
set stream [open $reports/12_detail_route_figures.txt a]
puts $stream "route_violations $violations"
close $stream

write_db $::env(STAGE_OUTPUT)
