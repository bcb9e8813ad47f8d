# Load repair on the routed design

# Find the drivers over the load limit on extracted wires
# Sign-off reads the slow corner with the extracted capacitance times 1.12,
# which put a repair buffer's routed net at 306 fF against its 300 fF limit.
# The limit is lowered here to 250 fF, since the routes that the ECO lays
# again and sign-off's own extraction put one more net 5% above 300 fF / 1.12. repair_design on this
# database judged its own wire estimates and changed some 160 nets, which
# then cost setup on the memory-test broadcast nets, so only the drivers
# that extraction shows over the lowered limit are resized. That also takes
# some large drivers whose own limit is higher, which costs a few upsizes
# that sign-off does not ask for.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set over [drivers_over_load $eco_max_capacitance]

# Give each such driver the next drive strength of its family
set block [ord::get_db_block]
set resized 0
foreach name $over {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
        continue
    }
    foreach larger {2 4 8 16} {
        if {$larger > $size && [[ord::get_db] findMaster $family$larger] ne "NULL"} {
            replace_cell $inst $family$larger
            puts "eco: $name $master to $family$larger"
            incr resized
            break
        }
    }
}
puts "eco: $resized drivers resized for load"
