# Detailed route stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route on Metal1 to Metal5, curing antennas on the way
detailed_route -output_drc $::env(STAGE_DRC) -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Repair the antennas that are left, and route the repairs
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas]
    puts "detail route: $antennas antenna violations before round $round"
    if {$antennas == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $::env(STAGE_DRC) -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}
set antennas [check_antennas -report_file [file rootname $::env(STAGE_DRC)].antenna]
puts "detail route: $antennas antenna violations"

write_db $::env(STAGE_ODB)
