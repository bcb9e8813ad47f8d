# Hold repair on the routed design

# Repair hold on extracted wires
# The earlier stages repair hold on estimated wires, which left a port-to-macro
# path at the fast corner 22 ps short once extracted.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Report the memory-test port paths
set test_ports [get_ports {mbist_a_* mbist_b_* mbist_sel*}]
proc report_test_ports {when} {
    puts "eco: memory-test port paths $when the hold repair"
    report_checks -from $::test_ports -path_delay max -corner slow -group_path_count 1 -format end
    report_checks -from $::test_ports -path_delay min -corner fast -group_path_count 1 -format end
}
report_test_ports before

# Keep hold repair off port buffers and the drivers of long wires
# Repair may swap such a driver for a delay cell. One that drove 400 fF of the
# memory-test broadcast then took 2.6 ns at the slow corner, and a port buffer
# swapped so drove its whole tree slowly. These stay as they are, so that the
# delay goes in after them, nearer the loads.
set kept {}
foreach {name pin load} [drivers_over_load $eco_hold_driver_load] {
    if {[get_cells -quiet $name] ne ""} {
        lappend kept $name
    }
}
foreach port [all_inputs -no_clocks] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        lappend kept [get_full_name [get_cells -of_objects $pin]]
    }
}

# Keep buffers with more loads than a delay cell may drive
lappend kept {*}[hold_crowded_buffers $delay_cell_loads]
set kept [lsort -unique $kept]
set_dont_touch [get_cells $kept]
puts "eco: [llength $kept] port buffers, drivers of more than $eco_hold_driver_load pF and buffers of more than\
    $delay_cell_loads loads kept out of hold repair"

repair_timing -hold -hold_margin $eco_hold_margin

unset_dont_touch [get_cells $kept]
split_crowded_delay_cells $delay_cells $delay_cell_loads

# Check every delay cell of the layout
check_delay_cell_loads $delay_cells $delay_cell_loads eco
report_test_ports after
