# LAYOUT
# The routed level as sign-off reads it, with the one corner of the model loaded: the
# final DEF on the abstracts, each macro and hardened block by its timing model, and that
# corner's parasitics.
foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_LEFS) $::env(CHECK_SDC) \
    [list $::env(CHECK_DEF) $::env(CHECK_SPEF)]] {
    if {![file readable $path]} {
        puts "FAIL $::env(CHECK_NAME): missing file $path"
        exit 1
    }
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# The level's own constraints in the model's mode, without driving cells, which the model
# writer would count into every arc.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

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
# The writer gives the supply pins as signal inputs. They become supply pins with their
# voltages, as in the flow's views, so that a chip's tools do not find them unconnected.
set stream [open $::env(CHECK_OUT)]
set text [read $stream]
close $stream
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    puts "FAIL $::env(CHECK_NAME): no nominal voltage in $::env(CHECK_OUT)"
    exit 1
}
foreach {net type} {VDD primary_power VSS primary_ground} {
    set group "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }"
    if {[regsub "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text $group text] != 1} {
        puts "FAIL $::env(CHECK_NAME): no supply pin $net in $::env(CHECK_OUT)"
        exit 1
    }
}
regsub {(\n\s*nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map(\"VDD\", $voltage);\n  voltage_map(\"VSS\", 0.00);" text
set stream [open $::env(CHECK_OUT) w]
puts -nonewline $stream $text
close $stream

# FIGURES
report_clock_latency
puts [format "%s: setup worst %.1f ps, hold worst %.1f ps" $::env(CHECK_NAME) [sta::worst_slack -max] \
    [sta::worst_slack -min]]
puts "$::env(CHECK_NAME): wrote $::env(CHECK_OUT)"
