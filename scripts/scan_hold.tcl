# Fails the session when a scan input has no hold check in shift. Such an input sits behind
# a register that no clock edge reaches, as behind the kit's clock gates once their test
# enable is held, unless the session links the copies from scripts/icg_arcs.py.
proc require_scan_hold_checks {name} {
    set scan_inputs [get_pins -hierarchical -filter "direction==input" */SI]
    set untimed 0
    foreach pin $scan_inputs {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            incr untimed
        }
    }
    puts "shift: [llength $scan_inputs] scan inputs, $untimed without a hold check"
    if {[llength $scan_inputs] == 0 || $untimed > 0} {
        puts "FAIL $name: $untimed of [llength $scan_inputs] scan inputs untimed in shift"
        exit 1
    }
}
