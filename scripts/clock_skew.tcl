source [file join [file dirname [info script]] load_design.tcl]

set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# Late arrival of the rising edge of the clock at every flop that it alone reaches, grouped
# by block instance. SRAM clock pins are left out, because their clocks may be moved on
# purpose for hold. Spare flops (instances named spare_*, in a block too) have their clock
# pins tied off and are no part of the function, so they are left out by name and counted.
# Any other flop that no clock reaches fails the check.
set arrivals {}
set spares 0
set unclocked {}
foreach pattern {SDF* DFF*} {
    foreach flop [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"] {
        set name [get_full_name $flop]
        if {[string match spare_* [lindex [split $name /] end]]} {
            incr spares
            continue
        }
        set pin [get_pins $name/CLK]
        set clocks [get_property $pin clocks]
        if {$clocks eq ""} {
            lappend unclocked $name
            continue
        }
        if {[get_full_name $clocks] ne $::env(CHECK_CLOCK)} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e30} {
            continue
        }
        set name [get_full_name $flop]
        set group [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
        dict lappend arrivals $group $arrival
    }
}
if {[llength $unclocked] > 0} {
    puts "FAIL $::check_name: [llength $unclocked] flops that are no spares have no clock, such as\
        [lrange $unclocked 0 2]"
    exit 1
}
if {[dict size $arrivals] == 0} {
    puts "FAIL $::check_name: no flop is reached by $::env(CHECK_CLOCK)"
    exit 1
}

# SKEW
# Each block instance is held to the block's limit and the whole design to the top's.
set faults 0
set figures {}
set everything {}
dict for {group values} $arrivals {
    lappend everything {*}$values
    if {$group eq "top"} {
        continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend figures [format "%s %.1f ps" $group $skew]
    if {$skew > $::env(CHECK_BLOCK_LIMIT)} {
        incr faults
    }
}
set latest [tcl::mathfunc::max {*}$everything]
set earliest [tcl::mathfunc::min {*}$everything]
set skew [expr {$latest - $earliest}]
lappend figures [format "all %d flops %.1f ps (latency %.1f to %.1f ps)" [llength $everything] $skew $earliest $latest]
if {$skew > $::env(CHECK_LIMIT)} {
    incr faults
}
set verdict [expr {$faults ? "FAIL" : "PASS"}]
set left_out [expr {$spares ? ", $spares spare flops left out (clocks tied off)" : ""}]
puts "$verdict $::check_name: [join $figures {, }], limits $::env(CHECK_BLOCK_LIMIT) ps in a block and\
    $::env(CHECK_LIMIT) ps in all$left_out"
exit [expr {$faults ? 1 : 0}]
