source [file join [file dirname [info script]] load_design.tcl]

# UNIT SRAMS
# The cluster's constraints derate the typical-only views of its own SRAMs. The units'
# SRAMs get the derate of the unit's constraints, which flat timing does not read.
foreach cell $::env(CHECK_UNIT_SRAMS) {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$cell]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$cell]
}

# CLOCKS
# A routed design is timed with its clock tree. A placed one has none yet, so its clocks
# stay ideal and the figures are estimates.
if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# SHIFT
# Shift is timed as the levels' sign-off times it, with scan_en held at 1 by the
# constraints. The kit's clock gates give their clock arc a condition on ENA and SE that
# passes no edge in this timer once SE is a constant, so the sessions link copies of the
# sequential libraries without that condition (scripts/icg_arcs.py). A scan input without
# a hold check in shift fails the check.
if {$::env(SIGNOFF_MODE) eq "shift"} {
    source [file join [file dirname [info script]] scan_hold.tcl]
    require_scan_hold_checks $::env(CHECK_NAME)
}

# TIMING
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]

set report $::env(CHECK_OUT).paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

# ENDPOINTS
# Endpoints with a hold check, to show how much of the design each mode times.
set timed 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr timed
    }
}

# FIGURES
set stream [open $::env(CHECK_OUT) w]
puts $stream "corner $::env(CHECK_CORNER)"
puts $stream "mode $::env(SIGNOFF_MODE)"
puts $stream "clocks $::env(CHECK_CLOCKS)"
puts $stream [format "setup_wns_ps %.1f" [expr {min(0.0, $setup)}]]
puts $stream [format "setup_worst_ps %.1f" $setup]
puts $stream [format "setup_tns_ps %.1f" $setup_total]
puts $stream "setup_failing_endpoints $setup_failing"
puts $stream [format "hold_wns_ps %.1f" [expr {min(0.0, $hold)}]]
puts $stream [format "hold_worst_ps %.1f" $hold]
puts $stream [format "hold_tns_ps %.1f" $hold_total]
puts $stream "hold_failing_endpoints $hold_failing"
puts $stream "timed_endpoints $timed"
close $stream
puts [format "flat timing %s %s: setup worst %.1f ps, hold worst %.1f ps, %d endpoints timed" \
    $::env(CHECK_CORNER) $::env(SIGNOFF_MODE) $setup $hold $timed]
