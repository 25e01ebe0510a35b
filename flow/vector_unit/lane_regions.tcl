# LANE SIDES
# A lane belongs to the side of the bank block where its scratchpad stands. Every macro
# keeps its keep-out free of the regions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keep_out [expr {round($::env(MACRO_KEEP_OUT) * $dbu)}]
set blocked {}
set banks {}
set scratchpads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks $box
    } elseif {[regexp {^g_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane]} {
        dict set scratchpads $lane $box
    }
}
set banks_west [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set banks_east [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set middle [expr {($banks_west + $banks_east) / 2}]
set side_of_lane {}
set outer_east [$core xMin]
dict for {lane box} $scratchpads {
    if {([$box xMin] + [$box xMax]) / 2 < $middle} {
        dict set side_of_lane $lane west
    } else {
        dict set side_of_lane $lane east
        set outer_east [expr {max($outer_east, [$box xMax] + $keep_out)}]
    }
}

# GROUPS
# Synthesis keeps the hierarchy only in the names of registers, clock gates and macros
# (g_lane[N].u_lane.*). A side's group takes the named cells of its lanes and then the
# unnamed logic whose every load lies in that group, such as the multipliers' partial
# products. Logic that also feeds the banks, the other side, other registers or a port
# stays free.
set side_of {}
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^g_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane] && [dict exists $side_of_lane $lane]} {
        dict set side_of $inst [dict get $side_of_lane $lane]
    } elseif {[$master isBlock] || [$master isSequential] || ![string match _* [$inst getName]]} {
        dict set side_of $inst free
    } else {
        lappend unnamed $inst
    }
}

proc load_side {inst} {
    global side_of
    if {[dict exists $side_of $inst]} {
        return [dict get $side_of $inst]
    }
    dict set side_of $inst free
    set sides {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend sides free
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst} {
                lappend sides [load_side [$load getInst]]
            }
        }
    }
    set sides [lsort -unique $sides]
    set side [expr {[llength $sides] == 1 ? [lindex $sides 0] : "free"}]
    dict set side_of $inst $side
    return $side
}

foreach inst $unnamed {
    load_side $inst
}
set members {west {} east {}}
set member_area {west 0.0 east 0.0}
dict for {inst side} $side_of {
    if {$side eq "free" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set master [$inst getMaster]
    dict lappend members $side $inst
    dict set member_area $side [expr {[dict get $member_area $side] + double([$master getWidth]) * [$master getHeight]}]
}

# REGION SHAPES
# A region is a strip along its side's outer edge, over the full core height, with the
# macros and their keep-outs cut out. The west strip starts at the core edge. The east
# strip ends at the boundary band east of the scratchpads, which stays free for the
# spine-side registers. Each strip is widened a site at a time until it holds its group
# at LANE_REGION_DENSITY percent, and must end before the hold band at the bank pins.
proc strip_boxes {low_x high_x low_y high_y blocked} {
    set cuts [list $low_y $high_y]
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x1 > $low_x && $x0 < $high_x && $y1 > $low_y && $y0 < $high_y} {
            lappend cuts [expr {max($y0, $low_y)}] [expr {min($y1, $high_y)}]
        }
    }
    set cuts [lsort -integer -unique $cuts]
    set boxes {}
    foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
        set spans [list [list $low_x $high_x]]
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$y1 <= $bottom || $y0 >= $top} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span left right
                if {$x1 <= $left || $x0 >= $right} {
                    lappend cut $span
                    continue
                }
                if {$x0 > $left} {
                    lappend cut [list $left $x0]
                }
                if {$x1 < $right} {
                    lappend cut [list $x1 $right]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            lappend boxes [list [lindex $span 0] $bottom [lindex $span 1] $top]
        }
    }
    return $boxes
}

proc boxes_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set hold_band [expr {round($::env(HOLD_BAND) * $dbu)}]
set limit_west [expr {$banks_west - $keep_out - $hold_band}]
set limit_east [expr {$banks_east + $keep_out + $hold_band}]
set density [expr {$::env(LANE_REGION_DENSITY) / 100.0}]
foreach side {west east} {
    set needed [expr {[dict get $member_area $side] / $density}]
    set width 0
    while {1} {
        incr width $site_width
        if {$side eq "west"} {
            set low_x [$core xMin]
            set high_x [expr {$low_x + $width}]
            set over [expr {$high_x > $limit_west}]
        } else {
            set high_x $outer_east
            set low_x [expr {$high_x - $width}]
            set over [expr {$low_x < $limit_east}]
        }
        if {$over} {
            error [format "%s lanes: %.0f um2 of cells do not fit at %s%% before the bank hold band" \
                $side [expr {[dict get $member_area $side] / $dbu / $dbu}] $::env(LANE_REGION_DENSITY)]
        }
        set boxes [strip_boxes $low_x $high_x [$core yMin] [$core yMax] $blocked]
        if {[boxes_area $boxes] >= $needed} {
            break
        }
    }

    set region [odb::dbRegion_create $block lanes_$side]
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region lanes_$side]
    foreach inst [dict get $members $side] {
        $group addInst $inst
    }
    puts [format "placement: lanes_%s holds %d cells of %.1f um2 in %.1f to %.1f um, %.1f um2 free" \
        $side [llength [dict get $members $side]] [expr {[dict get $member_area $side] / $dbu / $dbu}] \
        [expr {double($low_x) / $dbu}] [expr {double($high_x) / $dbu}] [expr {[boxes_area $boxes] / $dbu / $dbu}]]
}
