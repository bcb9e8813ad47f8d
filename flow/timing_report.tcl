# Worst paths and clock arrivals of the final layout

source flow/settings.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set corner_name [string toupper $corner]

# Load one corner only, as sign-off does
define_corners $corner
read_liberty -corner $corner $::env(CELL_LIB_$corner_name)
read_liberty -corner $corner $::env(SRAM_LIB_$corner_name)
read_db $::env(FINAL_ODB)

# Read the corner's parasitics ahead of the constraints, as sign-off does
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick on the wires as they are then annotated.
read_spef $::env(TIMING_SPEF)
puts "timing report: $mode at the $corner corner on [file tail $::env(TIMING_SPEF)]"
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Time the design first, so that no message lands in the reports
report_worst_slack -max
report_worst_slack -min

# Write the worst paths of each group
set folder $::env(TIMING_DIR)/$mode/$corner
file mkdir $folder
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 4 > $folder/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 4 > $folder/hold.rpt

# Write the clock arrival at every register
set table [open $folder/clocks.tsv w]
set count 0
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
            continue
        }
        puts $table "[get_name $clock]\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
        incr count
    }
}
close $table
puts "timing report: $mode at the $corner corner, $count register clock pins, in $folder"
