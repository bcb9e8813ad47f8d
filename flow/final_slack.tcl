# Worst slack of one mode at one corner of the final layout

source flow/settings.tcl
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set spef $::env(SLACK_SPEF)
set sdc constraints/$mode.sdc
source flow/load_corner.tcl

# Append the mode's worst setup and hold slack to the stage's table
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ns [format %.4f [expr {$setup / 1e-9}]]
set hold_ns [format %.4f [expr {$hold / 1e-9}]]
set table [open $::env(SLACK_TABLE) a]
puts $table "$mode\t$corner\t$setup_ns\t$hold_ns\t[file tail $::env(SLACK_SPEF)]"
close $table
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
puts "final slack: $mode at the $corner corner, setup $setup_ns ns, hold $hold_ns ns"
