source flow/load_corners.tcl
source flow/checks.tcl
source flow/stage_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    return $iterm
}

proc sequential {master_name} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $master_name]
}

# EDITS
# The edits file holds the new cells and nets, the new registers with a routed register
# that shares their clock, and the endpoints whose cones change (scripts/eco_cones.py).
# The released database has no global routes in memory, so the router takes the edits
# incrementally from here on.
remove_fillers
global_route -start_incremental
set added {}
set registers {}
set released_nets {}
set stream [open $::env(ECO_EDITS)]
foreach line [split [read $stream] \n] {
    set fields [split [string trim $line] " "]
    if {![llength $fields]} {
        continue
    }
    switch -- [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            set master [$db findMaster [lindex $fields 2]]
            if {$master eq "NULL"} {
                error "eco: no master [lindex $fields 2]"
            }
            lappend added [odb::dbInst_create $block $master [lindex $fields 1]]
        }
        register {
            lassign [lrange $fields 1 end] name master_name output sibling
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
            lappend added $inst
            lappend registers $inst
            [$inst findITerm QN] connect [eco_net $output]
            foreach pin {CLK SE} {
                set net [[eco_iterm $sibling $pin] getNet]
                if {$net eq "NULL"} {
                    error "eco: $sibling/$pin is open"
                }
                [$inst findITerm $pin] connect $net
            }
        }
        endpoint {
            lassign [lrange $fields 1 end] name pin net_name
            set iterm [eco_iterm [string map {[ \\[ ] \\]} $name] $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend released_nets $old
            }
            $iterm connect [eco_net $net_name]
        }
        connect {
            lassign [lrange $fields 1 end] name pin net_name
            [eco_iterm $name $pin] connect [eco_net $net_name]
        }
        default {
            error "eco: unknown edit $line"
        }
    }
}
close $stream
puts "eco: [llength $added] cells added, [llength $registers] of them registers"
set stream [open $reports/eco_added.txt w]
foreach inst $added {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream

# DEAD LOGIC
# Gates whose outputs no longer reach a load are removed, back from the released
# endpoints' old nets.
set removed {}
set touched_nets {}
set work {}
foreach net $released_nets {
    lappend work [$net getName]
}
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        lappend touched_nets [$net getName]
        continue
    }
    foreach inst $drivers {
        if {[sequential [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend work [$input getName]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}
set stream [open $reports/eco_removed.txt w]
puts $stream [join $removed \n]
close $stream
puts "eco: [llength $removed] cells removed"

# PLACEMENT
# Each new cell starts at the middle of the placed cells that it connects to, repeated
# so that cells joined only to new cells follow them. Every released cell is locked, so
# that legalization moves only the new ones.
proc eco_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                set box [$other_inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set points [eco_neighbours $inst]
        if {![llength $points]} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# SCAN
# Each new register joins the chain of the nearest released flop whose output feeds the
# next flop's scan input directly, between the two.
proc chain_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return ""
}

set stitched {}
foreach inst $registers {
    set box [$inst getBBox]
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
        if {![string match SDF* [[$other getMaster] getName]] || $other in $registers
            || [string match *meta* [$other getName]] || $other in $stitched} {
            continue
        }
        if {[[$other findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            continue
        }
        set successor [chain_successor $other]
        if {$successor eq "" || [string match *meta* [[$successor getInst] getName]]} {
            continue
        }
        set other_box [$other getBBox]
        set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no chain beside [$inst getName]"
    }
    set successor [chain_successor $best]
    set chain_net [$successor getNet]
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $chain_net
    lappend touched_nets [$chain_net getName]
    lappend stitched $best $inst
    puts "eco: [$inst getName] after [$best getName], before [[$successor getInst] getName]"
}

# ROUTES
# Nets whose pins changed lose their wires and are routed again.
set rerouted {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend touched_nets [$net getName]
        }
    }
}
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
}
set stream [open $reports/eco_rerouted.txt w]
puts $stream [join [lsort $rerouted] \n]
close $stream
puts "eco: [llength $rerouted] nets rerouted"
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# CHECKS
set stream [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "eco route: $violations violations left"
check_antennas -report_file $reports/eco_antennas.rpt
check_macros $::env(MACRO_KEEP_OUT)
check_supplies
estimate_parasitics -global_routing
stage_report 12_eco
set stream [open $reports/12_eco_figures.txt a]
puts $stream "route_violations $violations"
puts $stream "eco_cells_added [llength $added]"
puts $stream "eco_cells_removed [llength $removed]"
puts $stream "eco_nets_rerouted [llength $rerouted]"
close $stream
if {$violations} {
    error "eco: $violations routing violations left"
}

write_db $::env(STAGE_OUTPUT)
