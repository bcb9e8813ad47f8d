# Power grid analysis with assumed activity

set input_db $::env(INPUT_ODB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Assume a toggle rate until the workload's activity is known
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
if {[ord::get_db_block] ne "NULL" && [llength [[ord::get_db_block] getNets]] > 0} {
    estimate_parasitics -placement
}
report_power -corner slow

# Check the grid and its static drop at the slow corner
# The drop limit is the specification's 3% of the supply on each rail.
set faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "power: FAIL grid $net: $message"
        incr faults
    }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0 -corner slow
set report [file rootname $::env(INPUT_ODB)]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $report.$net.voltage.csv -enable_em

    # Read the worst pin voltage back and hold it to the limit
    set handle [open $report.$net.voltage.csv]
    gets $handle
    set worst 0.0
    while {[gets $handle line] >= 0} {
        set voltage [lindex [split $line ,] 5]
        set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
    }
    close $handle
    set share [expr {$worst / $supply_voltage}]
    puts [format "power: %s drops %.2f mV at worst, %.2f %% of %.2f V (limit %.0f %%)" \
        $net [expr {1000 * $worst}] [expr {100 * $share}] $supply_voltage [expr {100 * $ir_drop_limit}]]
    if {$share > $ir_drop_limit} {
        puts "power: FAIL $net drop over the limit"
        incr faults
    }
}
if {$faults > 0} {
    exit 1
}
