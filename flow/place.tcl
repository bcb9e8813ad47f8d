# Placement stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place again for timing from the stitched placement
estimate_parasitics -placement
global_placement -timing_driven -incremental -density $place_density

# Buffer the ports and repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

report_tns
report_wns
report_design_area
write_db $::env(STAGE_ODB)
