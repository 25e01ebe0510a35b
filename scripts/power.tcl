package require json

source [file join [file dirname [info script]] load_design.tcl]

# ACTIVITY
# Pin activity of one workload's window, with the design's top as its scope
require_files [list $::env(CHECK_SAIF)]
read_saif -scope $::env(CHECK_TOP) $::env(CHECK_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    puts "FAIL $::check_name: no activity annotation report"
    exit 1
}

# POWER
# Standard-cell power is the total without the macro group, which holds the SRAMs
sta::redirect_string_begin
report_power -format json -digits 6
set groups [json::json2dict [sta::redirect_string_end]]
set total [dict get $groups Total total]
set macros [dict get $groups Macro total]
set pads [dict get $groups Pad total]

set stream [open $::env(CHECK_OUT) w]
puts $stream "workload $::env(CHECK_WORKLOAD)"
puts $stream "annotated_pins $annotated"
puts $stream "unannotated_pins $missing"
puts $stream [format "total_mw %.4f" [expr {1000.0 * $total}]]
puts $stream [format "macro_mw %.4f" [expr {1000.0 * $macros}]]
puts $stream [format "standard_cell_mw %.4f" [expr {1000.0 * ($total - $macros - $pads)}]]
foreach group {Sequential Combinational Clock Pad} {
    puts $stream [format "%s_mw %.4f" [string tolower $group] [expr {1000.0 * [dict get $groups $group total]}]]
}

# LEVELS
# Each hardened block instance and the top's own cells, each with its SRAMs apart. A block
# instance's power is the sum over the leaf cells inside it.
proc instance_power {instances} {
    set total 0.0
    foreach instance $instances {
        set total [expr {$total + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
    }
    return $total
}

set block_total 0.0
set block_srams 0.0
foreach pair $::env(CHECK_BLOCK_SPEF) {
    set block [lindex [split $pair =] 0]
    foreach instance [get_cells -quiet -filter "ref_name == $block"] {
        set name [get_full_name $instance]
        set power [instance_power $instance]
        set srams [instance_power [get_cells -quiet -hierarchical -filter "is_memory == 1 && full_name =~ $name/*"]]
        puts $stream [format "level_%s_mw %.4f" $name [expr {1000.0 * ($power - $srams)}]]
        puts $stream [format "level_%s_sram_mw %.4f" $name [expr {1000.0 * $srams}]]
        set block_total [expr {$block_total + $power}]
        set block_srams [expr {$block_srams + $srams}]
    }
}
puts $stream [format "level_top_mw %.4f" [expr {1000.0 * ($total - $block_total - ($macros - $block_srams) - $pads)}]]
puts $stream [format "level_top_sram_mw %.4f" [expr {1000.0 * ($macros - $block_srams)}]]
close $stream
puts [format "power %s: standard cells %.3f mW, SRAMs %.3f mW, %d of %d pins annotated" \
    $::env(CHECK_WORKLOAD) [expr {1000.0 * ($total - $macros - $pads)}] [expr {1000.0 * $macros}] \
    $annotated [expr {$annotated + $missing}]]
