source flow/load.tcl

# SPARE CELLS
# Groups of spare gates and flops, so that a late fix can be made in metal alone: the
# same cells stay in the same places, and only wires change. Each group holds the gates
# of SPARE_GATES, the flops of SPARE_FLOPS and its own tie-high and tie-low cell, so that
# every spare input lies within a few um of both constants and can be moved from one to
# the other, or to the logic, by wiring alone.
#
# Connections: NAND and AOI inputs hang on the group's tie-high net, every other gate
# input and each flop's D and CLK on its tie-low net, so that both ties have loads and no
# spare input floats. Outputs stay open. The flops' clock pins are tied off: they are in
# no clock tree and no scan chain.
#
# Gates and ties are dont_touch, so that repair never sizes, buffers or removes them, and
# their tie nets too. Flops stay free: the tree builder stops at a dont_touch flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# Names in the database escape the brackets of bus indices; the regions are written
# without the escapes.
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# REGIONS
# SPARE_REGIONS lists NAME:PREFIX,PREFIX,... The region takes every placed standard cell
# whose name starts with one of its prefixes: synthesis keeps the hierarchy in the names
# of registers, clock gates and named nets' drivers. A cell joins the first region that
# matches it.
set regions {}
set cells_of {}
foreach entry $::env(SPARE_REGIONS) {
    lassign [split $entry :] name prefixes
    lappend regions [list $name [split $prefixes ,]]
    dict set cells_of $name {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set plain [plain_name $inst]
    foreach region $regions {
        lassign $region name prefixes
        set found 0
        foreach prefix $prefixes {
            if {[string first $prefix $plain] == 0} {
                set found 1
                break
            }
        }
        if {$found} {
            dict lappend cells_of $name $inst
            break
        }
    }
}

# GROUPS PER REGION
# Every region gets one group. The other SPARE_GROUPS - (number of regions) groups go to
# the regions in proportion to their cell counts, by largest remainder, so that a large
# block of logic, where more fixes land, has spares in more places.
set total 0
foreach region $regions {
    set count [llength [dict get $cells_of [lindex $region 0]]]
    if {!$count} {
        error "spares: region [lindex $region 0] matches no placed cell"
    }
    incr total $count
}
set free [expr {$::env(SPARE_GROUPS) - [llength $regions]}]
if {$free < 0} {
    error "spares: SPARE_GROUPS $::env(SPARE_GROUPS) is below the [llength $regions] regions"
}
set groups_of {}
set remainders {}
set given 0
foreach region $regions {
    set name [lindex $region 0]
    set share [expr {double($free) * [llength [dict get $cells_of $name]] / $total}]
    set whole [expr {int($share)}]
    dict set groups_of $name [expr {1 + $whole}]
    incr given $whole
    lappend remainders [list $name [expr {$share - $whole}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$free - $given - 1}]] {
    dict incr groups_of [lindex $item 0]
}

# SITES
# A region's cells are sorted along the longer side of their bounding box and cut into
# as many slices of equal count as the region has groups. A group stands at the cell of
# its slice that lies nearest the slice's centre of gravity, so that it sits among the
# logic and not in a gap between two parts of it.
proc group_sites {cells groups} {
    set xs {}
    set ys {}
    set points {}
    foreach inst $cells {
        set point [center_of $inst]
        lappend points $point
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set count [llength $points]
    set sites {}
    for {set group 0} {$group < $groups} {incr group} {
        set slice [lrange $points [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $slice {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set mean_x [expr {$sum_x / [llength $slice]}]
        set mean_y [expr {$sum_y / [llength $slice]}]
        set best {}
        set best_distance {}
        foreach point $slice {
            set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        lappend sites $best
    }
    return $sites
}

# GROUP CONTENT
set gates {}
foreach entry $::env(SPARE_GATES) {
    lassign [split $entry :] name count
    for {set i 0} {$i < $count} {incr i} {
        lappend gates [spare_master $name]
    }
}
set flops {}
foreach entry $::env(SPARE_FLOPS) {
    lassign [split $entry :] name count
    for {set i 0} {$i < $count} {incr i} {
        lappend flops [spare_master $name]
    }
}
lassign $::env(SPARE_TIES) tie_high_name tie_low_name
set tie_high [spare_master $tie_high_name]
set tie_low [spare_master $tie_low_name]

# The row under a point, and the site width for snapping. Macros cut rows into segments:
# the point takes the segment at its height that holds it, or else the nearest one.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_at {x y} {
    set best {}
    set best_distance {}
    foreach row $::rows {
        lassign $row lly ury llx urx
        if {$y < $lly || $y >= $ury} {
            continue
        }
        set distance [expr {$x < $llx ? $llx - $x : ($x > $urx ? $x - $urx : 0)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "spares: no row at y $y"
    }
    return $best
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spares: [$inst getName] has no output"
}

# INSERTION
# The cells of a group stand side by side in one row, centred on the group's site; the
# legalizer of the next stages moves them and their neighbours by a few sites at most.
set report [open $::env(REPORTS_DIR)/spare_groups.txt w]
set cell_list [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "group region x_um y_um cells"
set number 0
set added 0
foreach region $regions {
    set name [lindex $region 0]
    set sites [group_sites [dict get $cells_of $name] [dict get $groups_of $name]]
    foreach site $sites {
        set prefix [format "spare_%02d_%s" $number $name]
        incr number
        set high_net [odb::dbNet_create $block ${prefix}_high]
        set low_net [odb::dbNet_create $block ${prefix}_low]
        set cells {}
        set high [odb::dbInst_create $block $tie_high ${prefix}_tie_high]
        [output_pin $high] connect $high_net
        set low [odb::dbInst_create $block $tie_low ${prefix}_tie_low]
        [output_pin $low] connect $low_net
        lappend cells $high $low
        set index 0
        foreach master $gates {
            set inst [odb::dbInst_create $block $master ${prefix}_gate$index]
            incr index
            set net [expr {[regexp {^(NAND|AOI)} [$master getName]] ? $high_net : $low_net}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            lappend cells $inst
        }
        set index 0
        foreach master $flops {
            set inst [odb::dbInst_create $block $master ${prefix}_flop$index]
            incr index
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
            lappend cells $inst
        }
        foreach inst $cells {
            if {[lsearch -exact $flops [$inst getMaster]] < 0} {
                $inst setDoNotTouch 1
            }
        }
        $high_net setDoNotTouch 1
        $low_net setDoNotTouch 1

        lassign $site x y
        lassign [row_at $x $y] row_lly row_ury row_llx row_urx orient
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set x [expr {max($row_llx, min($row_urx - $width, $x - $width / 2))}]
        set x [expr {$row_llx + ($x - $row_llx) / $site_width * $site_width}]
        foreach inst $cells {
            $inst setOrient $orient
            $inst setLocation $x $row_lly
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
            puts $cell_list "[$inst getName] [[$inst getMaster] getName]"
        }
        incr added [llength $cells]
        puts $report [format "%s %s %.2f %.2f %d" $prefix $name [expr {double([lindex $site 0]) / $dbu}] \
            [expr {double([lindex $site 1]) / $dbu}] [llength $cells]]
    }
}
close $report
close $cell_list
global_connect

set function 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]] && [$master getType] eq "CORE"} {
        incr function
    }
}
puts [format "spares: %d groups, %d cells, %.2f%% of the %d placed function cells" \
    $number $added [expr {100.0 * $added / $function}] $function]
foreach region $regions {
    set name [lindex $region 0]
    puts "spares: $name [dict get $groups_of $name] groups over [llength [dict get $cells_of $name]] cells"
}

write_db $::env(STAGE_OUTPUT)
