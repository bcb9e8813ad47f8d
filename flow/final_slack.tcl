# Worst slack of one mode at one corner of the final layout

source flow/settings.tcl
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set spef $::env(SLACK_SPEF)
set sdc constraints/$mode.sdc

# Load the final netlist at one corner, as sign-off does
# The layout tool's timer reads a port budget's reference register at its
# early clock arrival for setup, where sign-off's timer reads the late one,
# which put the flow's setup 94 to 204 ps under sign-off's on paths to
# output ports (runs r53 and r54). This table is timed by the open timer
# that sign-off runs, on the flow's own netlist, with parasitics that the
# stage extracts from its DEF by OpenROAD (flow/final_extract.tcl).
set corner_name [string toupper $corner]
define_corners $corner
read_liberty -corner $corner $::env(CELL_LIB_$corner_name)
read_liberty -corner $corner $::env(SRAM_LIB_$corner_name)
read_verilog $::env(FINAL_NETLIST)
link_design $::env(TOP)

# Read the corner's parasitics ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick on the wires as they are then annotated.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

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
