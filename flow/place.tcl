# Placement stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Add the spare cell groups at the stitched placement
# They stay firm while the placement for timing moves the logic around them,
# so that they keep to the logic of the netlist rather than to the buffers
# that the placer adds for timing.
source flow/spares.tcl

# Place again for timing from the stitched placement
estimate_parasitics -placement
global_placement -timing_driven -incremental -density $place_density
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [regexp {g_bank\\?\[\d+\\?\]\.capture} [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Buffer the ports and repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design -cap_margin $repair_cap_margin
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
