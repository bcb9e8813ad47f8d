# Worst paths and clock arrivals of the final layout

source flow/settings.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set spef $::env(TIMING_SPEF)
set sdc $::env(TIMING_SDC)
puts "timing report: $mode at the $corner corner on [file tail $spef]"
source flow/load_corner.tcl

# Time the design first, so that no message lands in the reports
report_worst_slack -max
report_worst_slack -min

# Write the worst paths of each clock group
set folder $::env(TIMING_DIR)/$mode/$corner
file mkdir $folder
set record [open $folder/parasitics.txt w]
puts $record [file tail $::env(TIMING_SPEF)]
close $record
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 4 > $folder/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 4 > $folder/hold.rpt

# Sort the registers by clock, macros apart
set macros [get_cells -filter "ref_name == $macro_master" *]
foreach clock {core gyro} {
    set ${clock}_flops {}
    foreach cell [all_registers -clock ${clock}_clk -cells] {
        if {[get_property $cell ref_name] ne $macro_master} {
            lappend ${clock}_flops $cell
        }
    }
}
set flops [concat $core_flops $gyro_flops]
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts "timing report: [llength $core_flops] core_clk and [llength $gyro_flops] gyro_clk flip-flops,\
    [llength $macros] macros, [llength $gates] clock gates"

# Stop on an empty set, which report_checks would read as no limit
proc require {name objects} {
    if {[llength $objects] == 0} {
        error "timing report: no $name found"
    }
}
foreach name {core_flops gyro_flops macros gates inputs outputs} {
    require $name [set $name]
}

# Write the worst setup and hold path of one group
set groups $folder/groups.rpt
close [open $groups w]
proc report_group {file name args} {
    foreach {check delay} {setup max hold min} {
        set channel [open $file a]
        puts $channel "==== group $name $check"
        close $channel
        report_checks -path_delay $delay {*}$args -group_path_count 1 -fields {slew cap fanout} -digits 4 >> $file
    }
}

# Report the groups by start and end
report_group $groups core_to_core -from $core_flops -to $core_flops
report_group $groups gyro_to_gyro -from $gyro_flops -to $gyro_flops
report_group $groups input_to_register -from $inputs -to $flops
report_group $groups register_to_output -from $flops -to $outputs
report_group $groups register_to_macro -from $flops -to $macros
report_group $groups macro_to_register -from $macros -to $flops
report_group $groups input_to_macro -from $inputs -to $macros
report_group $groups macro_to_output -from $macros -to $outputs
report_group $groups input_to_output -from $inputs -to $outputs
report_group $groups core_to_gyro -from $core_flops -to $gyro_flops
report_group $groups gyro_to_core -from $gyro_flops -to $core_flops
report_group $groups clock_gate -to $gates

# Report the solver loop hop by hop
# An estimate reaches the next one through the bracketing entries on read
# ports 0 and 1, their registered data and the projection, with the row's
# fraction beside the entries. Hops end at D pins only, because the scan
# connections between the loop's registers are no part of the loop.
proc data_pins {cells} {
    return [get_pins -of_objects $cells -filter "name == D"]
}
set estimate [get_cells u_row_time_solver.estimate_row*]
set address [get_cells {u_row_time_solver.pose_entry* u_row_time_solver.address_fraction*}]
set read [get_cells {u_pose_file.read_data* u_row_time_solver.read_fraction*}]
set projection [get_cells u_row_time_solver.u_projection.*]
foreach name {estimate address read projection} {
    require $name [data_pins [set $name]]
}
report_group $groups loop_address -from $estimate -to [data_pins $address]
report_group $groups loop_read -from $address -to [data_pins $read]
report_group $groups loop_operands -from $read -to [data_pins $projection]
report_group $groups loop_projection -from $projection -to [data_pins $projection]
report_group $groups loop_estimate -from $projection -to [data_pins $estimate]

# Report the worst path of the mode, which some group must hold
report_group $groups all

# Report the paths through a list of nets, such as an ECO's touched nets
# TIMING_THROUGH names a file of net names, one a line. A net that the
# timer cannot find stops the report, so no touched net goes unseen.
if {[info exists ::env(TIMING_THROUGH)] && $::env(TIMING_THROUGH) ne ""} {
    set channel [open $::env(TIMING_THROUGH)]
    set through {}
    foreach name [split [string trim [read $channel]] \n] {
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            error "timing report: no net $name of $::env(TIMING_THROUGH)"
        }
        lappend through $net
    }
    close $channel
    require through $through
    set through_file $folder/through.rpt
    close [open $through_file w]
    report_group $through_file through -through $through
    puts "timing report: paths through [llength $through] nets of [file tail $::env(TIMING_THROUGH)]"
}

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
