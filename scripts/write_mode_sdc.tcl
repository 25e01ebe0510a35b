source [file join [file dirname [info script]] load_layout.tcl]

# WRITTEN CONSTRAINTS
# The written file names the register nearest the mean clock arrival as each port delay's
# reference pin.
write_sdc -no_timestamp -digits 4 $::env(CHECK_OUT)

# FIGURES
# The worst slacks under the constraints as read, which the written file must reproduce.
set stream [open $::env(CHECK_FIGURES) w]
puts $stream "mode $::env(SIGNOFF_MODE)"
puts $stream [format "setup_worst_ps %.1f" [sta::worst_slack -max]]
puts $stream [format "hold_worst_ps %.1f" [sta::worst_slack -min]]
close $stream
puts "$::env(CHECK_NAME): wrote $::env(CHECK_OUT)"
