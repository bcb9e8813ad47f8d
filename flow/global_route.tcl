# Global route stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route and judge congestion
global_route -congestion_report_file $::env(STAGE_CONGESTION)
estimate_parasitics -global_routing

# Repair what the routes broke
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Protect the gates against antenna charge before the detailed route
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
write_db $::env(STAGE_ODB)
