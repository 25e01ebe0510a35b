# LAYOUT AND CONSTRAINTS
# The level's own constraints in the model's mode come without driving cells, which the
# model writer would count into every arc.
source [file join [file dirname [info script]] load_layout.tcl]

# SHIFT
# The kit's clock gates pass no edge once scan_en is held, so the session links copies of
# the sequential libraries without that condition. A register left unclocked would have no
# arc in the model.
if {$::env(SIGNOFF_MODE) eq "shift"} {
    source [file join [file dirname [info script]] scan_hold.tcl]
    require_scan_hold_checks $::env(CHECK_NAME)
}

# TIMING MODEL
write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(MODEL_CELL) $::env(CHECK_OUT)

# SUPPLY PINS
# A chip's tools need the supply pins as pg_pin groups with their voltages.
set stream [open $::env(CHECK_OUT)]
set text [read $stream]
close $stream
foreach net {VDD VSS} {
    if {![regexp "pg_pin\\(\"$net\"\\)" $text] || ![regexp "voltage_map\\(\"$net\"," $text]} {
        puts "FAIL $::env(CHECK_NAME): no supply pin $net in $::env(CHECK_OUT)"
        exit 1
    }
}

# FIGURES
report_clock_latency
puts [format "%s: setup worst %.1f ps, hold worst %.1f ps" $::env(CHECK_NAME) [sta::worst_slack -max] \
    [sta::worst_slack -min]]
puts "$::env(CHECK_NAME): wrote $::env(CHECK_OUT)"
