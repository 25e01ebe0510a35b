source [file join [file dirname [info script]] load_design.tcl]

# UNIT SRAMS
# Flat, the units' SRAMs need the unit's derate for their typical-only views. With the
# unit as its timing model, that derate is already in the model's arcs.
foreach cell $::env(CHECK_UNIT_SRAMS) {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$cell]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$cell]
}
set_propagated_clock [all_clocks]

# CONSTRAINTS AS WRITTEN
# The worst slacks with the constraints exactly as read, which the written SDC must repeat.
set constraints_setup [sta::worst_slack -max]
set constraints_hold [sta::worst_slack -min]

# SHIFT
# As in flat timing, shift is timed with scan_en held at 1 on both sides, on copies of the
# sequential libraries whose clock gates pass the edge with their test enable held.
if {$::env(SIGNOFF_MODE) eq "shift"} {
    source [file join [file dirname [info script]] scan_hold.tcl]
    require_scan_hold_checks $::check_name
}

# ENDPOINTS
# The worst setup and hold slack of every endpoint. An endpoint that one kind of check
# does not reach is written as INF.
proc slack_text {slack} {
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return INF
    }
    return [format %.2f $slack]
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set stream [open $::env(CHECK_OUT) w]
puts $stream "corner $::env(CHECK_CORNER)"
puts $stream "mode $::env(SIGNOFF_MODE)"
puts $stream [format "setup_worst_ps %.2f" $setup]
puts $stream [format "hold_worst_ps %.2f" $hold]
puts $stream [format "constraints_setup_worst_ps %.2f" $constraints_setup]
puts $stream [format "constraints_hold_worst_ps %.2f" $constraints_hold]
set count 0
foreach pin [sta::endpoints] {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    puts $stream "endpoint [get_full_name $pin] [slack_text $late] [slack_text $early]"
    incr count
}
close $stream
puts [format "%s %s %s: setup worst %.1f ps, hold worst %.1f ps, %d endpoints" $::env(CHECK_NAME) \
    $::env(CHECK_CORNER) $::env(SIGNOFF_MODE) $setup $hold $count]
