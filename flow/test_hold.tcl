source flow/load_corners.tcl
source flow/checks.tcl
source flow/repair.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
estimate_parasitics -global_routing

# TEST MODE HOLD
# The constraints are those of a test mode (SIGNOFF_MODE), which time paths for hold that
# func leaves untimed: those from TEST_HOLD_PORTS, such as scan inputs that func holds at
# 0 and resets whose synchronizers the test mode bypasses, and those into and out of the
# registers that func clocks from another clock, behind the clock roots
# TEST_HOLD_CLOCK_ROOTS.
# Their hold is repaired on the global routes to TEST_HOLD_MARGIN. Every other path
# is func's to repair: timed here, where setup is relaxed, its hold cells would land on
# paths that func needs for setup, so this session leaves it out of the hold repair.
set registers {}
foreach cell [all_registers] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] $cell
}
set behind {}
foreach root $::env(TEST_HOLD_CLOCK_ROOTS) {
    set frontier [list [$block findInst $root]]
    while {[llength $frontier]} {
        set inst [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                } elseif {[dict exists $registers [$load getName]]} {
                    dict set behind [$load getName] 1
                } elseif {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
                    lappend frontier $load
                }
            }
        }
    }
}
set other_registers [dict values [dict filter $registers script {name cell} {
    expr {![dict exists $behind $name]}
}]]
set test_ports [get_ports $::env(TEST_HOLD_PORTS)]
set other_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $test_ports $port] < 0} {
        lappend other_inputs $port
    }
}
puts "test mode hold: paths from [llength $test_ports] ports and into and out of [dict size $behind] registers"
set_false_path -hold -from $other_registers -to $other_registers
set_false_path -hold -from $other_inputs -to $other_registers
set_false_path -hold -to [all_outputs]
foreach corner {slow fast} {
    puts [format "test mode hold: %s before repair, worst %.1f ps" $corner [sta::worst_slack -min -scene $corner]]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN) -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_test_hold.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# The new hold cells serve paths that the func constraints do not time, so they are kept
# from being removed or resized by any later repair.
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr added
    }
}
foreach corner {slow fast} {
    puts [format "test mode hold: %s after repair, worst %.1f ps, %d cells added" \
        $corner [sta::worst_slack -min -scene $corner] $added]
}

# CHECKS
check_macros $::env(MACRO_KEEP_OUT)
check_supplies

write_db $::env(STAGE_OUTPUT)
