# Hold repair on the routed design

# Repair hold on extracted wires
# The earlier stages repair hold on estimated wires, which left a port-to-macro
# path at the fast corner 22 ps short once extracted.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Keep hold repair off the drivers of long wires
# Repair may swap such a driver for a delay cell. One that drove 400 fF of the
# memory-test broadcast then took 2.6 ns at the slow corner, so these drivers
# stay as they are and the delay goes in nearer the loads.
set kept {}
foreach name [drivers_over_load $eco_hold_driver_load] {
    if {[get_cells -quiet $name] ne ""} {
        lappend kept $name
    }
}
if {$kept ne {}} {
    set_dont_touch [get_cells $kept]
}
puts "eco: [llength $kept] drivers of more than $eco_hold_driver_load pF kept out of hold repair"

repair_timing -hold -hold_margin $eco_hold_margin

if {$kept ne {}} {
    unset_dont_touch [get_cells $kept]
}
