# ESTIMATES
# A level with ESTIMATE_FROM_RULES set estimates its wires from the extraction rules.
if {[info exists ::env(ESTIMATE_FROM_RULES)] && $::env(ESTIMATE_FROM_RULES)} {
    source $::env(ESTIMATE_HOOK)
}

# DESIGN RULES ON TEST CONTROLS
# Scan enable and test mode are held constant in every mode, and the estimates give a
# constant net no wire at all, so repair would leave their buffer trees to break the slew
# limit once the wires are extracted. Slew, load and fanout are therefore repaired with
# their case analysis lifted, and the constraints are read again afterwards.
proc repair_design_all_nets {estimate} {
    foreach port $::env(TEST_CONTROL_PORTS) {
        unset_case_analysis [get_ports $port]
    }
    estimate_parasitics $estimate
    repair_design
    foreach sdc $::env(SDC_FILES) {
        read_sdc_checked $sdc
    }
    estimate_parasitics $estimate
}

# REGISTERS BEHIND PORTS
# Clock pins of the registers that the given input ports reach through logic.
proc registers_behind {ports} {
    set block [ord::get_db_block]
    set registers {}
    foreach cell [all_registers] {
        dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    set seen {}
    set clock_pins {}
    set frontier {}
    foreach port [get_ports $ports] {
        lappend frontier [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $registers [$inst getName]]} {
                foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
                    dict set clock_pins [get_full_name $pin] $pin
                }
            } elseif {![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    dict values $clock_pins
}

# The hold uncertainty that the constraints give the register of a clock pin
proc hold_uncertainty {clock_pin} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
        with_output_to_variable text {report_checks -path_delay min -to $pin -digits 3}
        if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
            return $uncertainty
        }
    }
    error "no hold check at [get_full_name $clock_pin]"
}

# TIMING REPAIR WITH HOLD MARGINS BY CLASS
# Every path is repaired to HOLD_MARGIN. HOLD_PORT_MARGINS pairs input port patterns with
# a larger margin of their own: for the repair, the registers behind those ports get the
# difference as extra hold uncertainty, which is taken off again afterwards.
proc repair_timing_by_class {} {
    set raised {}
    if {[info exists ::env(HOLD_PORT_MARGINS)]} {
        foreach {pattern margin} $::env(HOLD_PORT_MARGINS) {
            set clock_pins [registers_behind $pattern]
            if {![llength $clock_pins]} {
                error "no register behind $pattern"
            }
            set uncertainty [hold_uncertainty [lindex $clock_pins 0]]
            set_clock_uncertainty -hold [expr {$uncertainty + $margin - $::env(HOLD_MARGIN)}] $clock_pins
            lappend raised {*}$clock_pins
            puts [format "hold margin: %s, %d registers, %s ps" $pattern [llength $clock_pins] $margin]
        }
    }
    repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
        -skip_pin_swap
    if {[llength $raised]} {
        unset_clock_uncertainty -hold $raised
    }
}
