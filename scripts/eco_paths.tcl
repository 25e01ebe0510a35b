source scripts/load_design.tcl

# ENDPOINTS
# Worst setup and hold slack at each named pin, then at the whole design. A pin that the
# layout lacks is listed as absent, so that the ECO's new registers show on one side only.
set_propagated_clock [all_clocks]
set stream [open $::env(CHECK_OUT) w]
foreach name [split [string trim [read [open $::env(CHECK_ENDPOINTS)]]] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
        puts $stream "[string trim $name]\tabsent\tabsent"
        continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $stream "[string trim $name]\t$setup\t$hold"
}
puts $stream "worst\t[sta::worst_slack_cmd max]\t[sta::worst_slack_cmd min]"
close $stream
