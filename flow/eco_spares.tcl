source flow/load_corners.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# SPARE GATES
# Free spare gates are those whose output is open. Each is listed with the base name of
# its function (INV, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, BUF) and its group.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+_[a-z_]+)_gate[0-9]+$} [$inst getName] -> group]} {
        continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
        continue
    }
    regexp {^([A-Z0-9]+?)x[0-9p]+_} [[$inst getMaster] getName] -> function
    dict lappend free $function $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A reference is a net name, INSTANCE/PIN for the net on that pin, or the label of a
# gate mapped earlier in the list.
proc reference_net {reference} {
    global block labels
    if {[dict exists $labels $reference]} {
        return [dict get $labels $reference]
    }
    if {[regexp {^(.+)/([A-Z0-9]+)$} $reference -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: $reference has no net"
        }
        return [$iterm getNet]
    }
    set net [$block findNet $reference]
    if {$net eq "NULL"} {
        error "eco: no net $reference"
    }
    return $net
}

# The pins that a net reaches locate a gate that joins it. A group's tie nets locate
# nothing.
proc net_points {net} {
    set points {}
    if {[regexp {^spare_.*_(high|low)$} [$net getName]]} {
        return $points
    }
    foreach iterm [$net getITerms] {
        lappend points [center [$iterm getInst]]
    }
    return $points
}

# EDITS
# Each gate line maps one function onto the free spare of that type nearest to the middle
# of the pins it joins, or nearest to the instance that at= names. Its inputs leave the
# group's tie nets for the listed nets, and its output drives a new net named after its
# label, behind the ECO's prefix (ECO_NET_PREFIX). Each pin line moves a released cell's
# input to a referenced net. The tie nets keep the inputs that the line does not name.
set labels {}
set used {}
set changed {}
set mapped {}
set moved_pins {}
set stream [open $::env(ECO_EDITS)]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        gate {
            set label [lindex $fields 1]
            set function [lindex $fields 2]
            set connections {}
            set points {}
            set anchor ""
            foreach field [lrange $fields 3 end] {
                if {[regexp {^at=(.+)$} $field -> anchor_name]} {
                    set anchor [$block findInst $anchor_name]
                    if {$anchor eq "NULL"} {
                        error "eco: no instance $anchor_name"
                    }
                    continue
                }
                if {![regexp {^([A-Z0-9]+)=(.+)$} $field -> pin reference]} {
                    error "eco: bad connection $field"
                }
                set net [reference_net $reference]
                lappend connections $pin $net
                lappend points {*}[net_points $net]
            }
            if {$anchor ne ""} {
                set points [list [center $anchor]]
            }
            if {![llength $points]} {
                error "eco: $label joins no placed cell"
            }
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set target [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
            set best ""
            set best_distance 0
            foreach inst [expr {[dict exists $free $function] ? [dict get $free $function] : {}}] {
                lassign [center $inst] cx cy
                set distance [expr {abs($cx - [lindex $target 0]) + abs($cy - [lindex $target 1])}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                error "eco: no free spare $function for $label"
            }
            dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]

            $best setDoNotTouch 0
            foreach {pin net} $connections {
                set iterm [$best findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "eco: [[$best getMaster] getName] has no pin $pin"
                }
                set tie [$iterm getNet]
                set held [$tie isDoNotTouch]
                $tie setDoNotTouch 0
                $iterm disconnect
                $tie setDoNotTouch $held
                lappend changed [$tie getName]
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm connect $net
                $net setDoNotTouch $held
                lappend changed [$net getName]
            }
            set output [odb::dbNet_create $block $::env(ECO_NET_PREFIX)$label]
            [$best findITerm Y] connect $output
            lappend changed [$output getName]
            $best setDoNotTouch 1
            dict set labels $label $output
            lappend used [$best getName]
            lassign [center $best] cx cy
            lappend mapped [format "%-12s %-6s %-32s %-24s %7.2f %7.2f %6.2f" $label $function [$best getName] \
                [[$best getMaster] getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
                [expr {$best_distance / double($dbu)}]]
        }
        pin {
            lassign [lrange $fields 1 end] inst_name pin reference
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco: no instance $inst_name"
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            set held {}
            set inst_held [$inst isDoNotTouch]
            set net [reference_net $reference]
            foreach touched [list $old $net] {
                dict set held $touched [$touched isDoNotTouch]
                $touched setDoNotTouch 0
            }
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            foreach touched [list $old $net] {
                $touched setDoNotTouch [dict get $held $touched]
            }
            $inst setDoNotTouch $inst_held
            lappend changed [$old getName] [$net getName]
            lappend moved_pins "$inst_name/$pin [$old getName] -> [$net getName]"
        }
        default {
            error "eco: unknown edit $line"
        }
    }
}
close $stream

set stream [open $reports/eco_spares.txt w]
puts $stream [format "%-12s %-6s %-32s %-24s %7s %7s %6s" label type spare master x y distance]
puts $stream [join $mapped \n]
puts $stream ""
puts $stream [join $moved_pins \n]
close $stream
set stream [open $reports/eco_spares_used.txt w]
puts $stream [join $used \n]
close $stream
set changed [lsort -unique $changed]
set stream [open $reports/eco_changed_nets.txt w]
puts $stream [join $changed \n]
close $stream
puts "eco: [llength $mapped] spare gates mapped, [llength $moved_pins] pins moved, [llength $changed] nets changed"

# ROUTES
# Only the changed nets lose their wires. Every cell, filler cells included, stays where
# it is, so no placement step runs.
global_route -start_incremental
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        odb::dbWire_destroy $wire
        $net setDoNotTouch $held
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
