# Global route stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
source flow/delay_cells.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/route_cuts.tcl
source flow/route_overflow.tcl

# Route, and stop on any edge over its capacity
# The summary's last column is the overflow in tracks, which must be 0 before
# detailed routing. A missing summary stops the stage too.
proc route_without_overflow {args} {
    utl::teeStringBegin
    global_route -verbose -congestion_iterations $::congestion_rounds {*}$args
    set overflow [route_overflow [utl::teeStringEnd] "global route: global_route $args"]
    puts "global route: overflow $overflow tracks"
    if {$overflow > 0} {
        error "global route: $overflow tracks over capacity, listed in $::env(STAGE_CONGESTION)"
    }
}

# Route and judge congestion
file delete $::env(STAGE_CONGESTION)
route_without_overflow -congestion_report_file $::env(STAGE_CONGESTION)
estimate_parasitics -global_routing

# Repair what the routes broke
# The capacitance limits keep a margin for extraction, which at the slow
# corner sign-off scales by 1.12 over these estimates' rules.
repair_design -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
set kept [get_cells [hold_crowded_buffers $delay_cell_loads]]
set_dont_touch $kept
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $kept
split_crowded_delay_cells $delay_cells $delay_cell_loads
check_delay_cell_loads $delay_cells $delay_cell_loads global_route

detailed_placement

# Route again in full, since an incremental update gives up a few tracks
# short of no overflow
route_without_overflow -congestion_report_file $::env(STAGE_CONGESTION)

# Repair the loads on the new routes, and route in full once more
# The full route leads some repaired nets round the full slots between
# paired macros, where drivers came out at up to 1.09 times their limit.
# The ECO's resize then moved their pins on the routed design, and its
# incremental route found no track left in a slot (run r66).
estimate_parasitics -global_routing
repair_design -cap_margin $repair_cap_margin
detailed_placement
route_without_overflow -congestion_report_file $::env(STAGE_CONGESTION)

# Protect the gates against antenna charge before the detailed route
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
write_db $::env(STAGE_ODB)
