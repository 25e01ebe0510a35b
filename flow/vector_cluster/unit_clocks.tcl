# UNIT CLOCK ARRIVALS
# A unit's registers are clocked at the arrival on its clk pin plus the unit's own
# insertion delay, which its timing view gives as the earliest and latest clock tree path
# against the slew at the pin (the largest over the corners). Both are derated as the unit was timed, so the spread
# below compares derated arrivals, the latest late one against the earliest early one.

# {slews min_rise max_rise} of the clock tree paths of a block's clk pin in one Liberty file
proc clock_tree_paths {lib_file} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    if {![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $text -> pin_text]} {
        error "$lib_file has no clk pin"
    }
    set paths {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
        if {![regexp $pattern $pin_text -> template values]} {
            error "$lib_file has no ${side}_clock_tree_path on clk"
        }
        dict set paths $side [split $values ,]
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> slews]} {
        error "$lib_file has no template $template"
    }
    list [split $slews ,] [dict get $paths min] [dict get $paths max]
}

proc interpolate {xs ys x} {
    if {$x <= [lindex $xs 0]} {
        return [lindex $ys 0]
    }
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x1 [lindex $xs $i]
        if {$x <= $x1} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set y0 [lindex $ys [expr {$i - 1}]]
            set y1 [lindex $ys $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $ys end]
}

# Lines of "instance corner pin_early pin_late registers_early registers_late" for every
# unit, and the derated spread over the top's registers and the
# blocks' registers at each corner, written to REPORTS_DIR/STAGE_units.txt.
proc unit_clock_report {stage top_arrivals} {
    set library_lists {slow LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES}
    set block [ord::get_db_block]
    set lines {}
    set bounds {}
    dict for {corner pairs} $top_arrivals {
        dict set bounds $corner [list \
            [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]] \
            [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "vector_unit"} {
            continue
        }
        set pin [get_pins [$inst getName]/clk]
        foreach corner $::env(TIMING_CORNERS) {
            set lib_file {}
            foreach file $::env([dict get $library_lists $corner]) {
                if {[string match */[$master getName]_*.lib $file]} {
                    set lib_file $file
                }
            }
            if {$lib_file eq ""} {
                error "no $corner timing view of [$master getName]"
            }
            lassign [clock_tree_paths $lib_file] slews min_paths max_paths
            with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no clock arrival at [$inst getName]/clk"
            }
            set slew [get_property $pin slew_max]
            set registers_early [expr {$early + [interpolate $slews $min_paths $slew]}]
            set registers_late [expr {$late + [interpolate $slews $max_paths $slew]}]
            lappend lines [format "%s %s pin %.1f %.1f registers %.1f %.1f slew %.1f" \
                [$inst getName] $corner $early $late $registers_early $registers_late $slew]
            lassign [dict get $bounds $corner] earliest latest
            dict set bounds $corner [list [expr {min($earliest, $registers_early)}] [expr {max($latest, $registers_late)}]]
        }
    }
    dict for {corner pair} $bounds {
        lappend lines [format "cluster_spread_derated_%s_ps %.1f" $corner [expr {[lindex $pair 1] - [lindex $pair 0]}]]
    }
    set stream [open $::env(REPORTS_DIR)/${stage}_units.txt w]
    foreach line $lines {
        puts $stream $line
        puts "$stage: $line"
    }
    close $stream
}

# Arrival of a unit's registers midway between the earliest and the latest, from the clock
# arrival at its clk pin and the clock tree paths of its view, at one corner
proc unit_register_middle {inst corner} {
    set library_lists {slow LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES}
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    set lib_file {}
    foreach file $::env([dict get $library_lists $corner]) {
        if {[string match */[$master getName]_*.lib $file]} {
            set lib_file $file
        }
    }
    if {$lib_file eq ""} {
        error "no $corner timing view of [$master getName]"
    }
    lassign [clock_tree_paths $lib_file] slews min_paths max_paths
    set pin [get_pins $inst/clk]
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $inst/clk"
    }
    set slew [get_property $pin slew_max]
    expr {($early + $late + [interpolate $slews $min_paths $slew] + [interpolate $slews $max_paths $slew]) / 2}
}

# UNIT CLOCK BALANCE
# The tree builder drives a unit's clk pin early by the insertion delay that it takes from
# the unit's view, which is near the unit's latest register rather than its middle, so the
# units' registers came about 12 ps before the top's at the fast corner. The port budgets
# count from the mean of all registers once the cluster is timed flat, and every unit
# output met the spine's registers early. Each unit's clk pin is therefore delayed by
# cells of buffer_cell, placed at the pin, as long as a cell brings the middle of the
# unit's registers closer to the mean arrival of the top's registers at the fast corner.
proc balance_unit_clocks {buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "vector_unit"} {
            continue
        }
        set name [$inst getName]
        set target [mean_clock_arrival clk fast]
        set offset [expr {[unit_register_middle $name fast] - $target}]
        set added 0
        while {$offset < 0} {
            set iterm [$inst findITerm clk]
            set old_net [$iterm getNet]
            set box [$iterm getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $buffer_cell \
                -location $location -buffer_name unit_clock_delay -net_name unit_clock_delay]
            estimate_parasitics -placement
            set next [expr {[unit_register_middle $name fast] - $target}]
            if {abs($next) >= abs($offset)} {
                set new_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $old_net
                odb::dbInst_destroy [$block findInst [get_full_name $buffer]]
                odb::dbNet_destroy $new_net
                estimate_parasitics -placement
                break
            }
            set_dont_touch $buffer
            set offset $next
            incr added
        }
        puts [format "unit clock balance: %s %d cells, registers %.1f ps from the top's mean at fast, %.1f at slow" \
            $name $added $offset [expr {[unit_register_middle $name slow] - [mean_clock_arrival clk slow]}]]
    }
}
