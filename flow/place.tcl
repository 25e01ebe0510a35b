source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BANDS
# Every SRAM input needs about 50 ps of hold, which takes up to five buffers per input
# beside the pins. During global placement a band along each SRAM's pin edge, outside its
# keep-out, is held to HOLD_BAND_DENSITY percent, so that the band stays sparse for the
# hold repair after the clock tree. The bands go again after placement, since the
# legalizer takes fixed cells under a blockage for faults.
set core [$block getCoreArea]
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(HOLD_BAND_MASTERS)} {
        continue
    }
    set box [$inst getBBox]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pins
        }
    }
    set keep_out [expr {round($::env(MACRO_KEEP_OUT) * $dbu)}]
    set width [expr {round($::env(HOLD_BAND) * $dbu)}]
    if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2.0} {
        set band_urx [expr {[$box xMin] - $keep_out}]
        set band_llx [expr {max([$core xMin], $band_urx - $width)}]
    } else {
        set band_llx [expr {[$box xMax] + $keep_out}]
        set band_urx [expr {min([$core xMax], $band_llx + $width)}]
    }
    if {$band_urx > $band_llx} {
        lappend bands [create_blockage -region [list \
            [expr {double($band_llx) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double($band_urx) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
            -max_density $::env(HOLD_BAND_DENSITY)]
    }
}
puts "placement: [llength $bands] hold bands"

# PLACEMENT REGIONS
# A level may hold groups of cells to regions during global placement with a script of
# its own (PLACE_REGIONS_SCRIPT). Note that global placement keeps every other cell out of
# a region, whatever its type.
set regions [expr {[info exists ::env(PLACE_REGIONS_SCRIPT)] && $::env(PLACE_REGIONS_SCRIPT) ne ""}]
if {$regions} {
    source $::env(PLACE_REGIONS_SCRIPT)
}

# GLOBAL PLACEMENT
# Timing-driven placement also buffers and sizes. The target density sits above the
# standard cells' share of the free rows, so that logic gathers around its macros and
# ports and leaves the hold bands and channels open.
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

foreach band $bands {
    odb::dbBlockage_destroy $band
}

# The regions go again after global placement. The buffers that repair and the clock tree
# add later join no group, and the legalizer would push them out of the regions, while
# the grouped cells themselves only move locally from here on.
if {$regions} {
    foreach group [$block getGroups] {
        set boundaries [[$group getRegion] getBoundaries]
        set outside 0
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside 0
            foreach boundary $boundaries {
                if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                    set inside 1
                    break
                }
            }
            incr outside [expr {!$inside}]
        }
        puts "placement: [$group getName] has $outside of [llength [$group getInsts]] cells outside its region"
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

write_db $::env(STAGE_OUTPUT)
