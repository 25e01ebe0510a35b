source flow/load_corners.tcl
source flow/checks.tcl
source flow/stage_report.tcl
source flow/repair.tcl

# GLOBAL ROUTE
# Every layer keeps GLOBAL_ROUTE_ADJUSTMENT of its capacity back for what detailed routing
# needs around pins and vias. A route with any edge short of real tracks stops the stage.
set reports $::env(REPORTS_DIR)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report 11_global_route_first

# TIMING REPAIR
# Slew, load and timing on the routed estimate, at both corners. Cells that repair moves
# or adds are legalized and their nets routed again.
repair_design_all_nets -global_routing
repair_timing_by_class
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# CHECKS
check_unconstrained_endpoints
check_macros $::env(MACRO_KEEP_OUT)
check_supplies
stage_report 11_global_route

write_db $::env(STAGE_OUTPUT)
