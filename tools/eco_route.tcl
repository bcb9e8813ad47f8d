# Router procedures of the metal-only ECO

# Keep nets to a range of routing layers
# The range is set on the nets, and the design's own range stays, because
# laypnr routes a net anew whose wire lies above the design's top layer.
proc eco_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Route in detail, curing antennas with metal bridges alone
# Without -bridge_antennas, detailed_route may cure an antenna with a
# repeater or a diode.
proc eco_detailed_route {drc_file bottom top} {
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas
}

# Count opens, dead ends and rings of the wiring
# check_drc leaves these out and only warns of them (DRT-9953).
proc eco_wiring_faults {} {
    return [check_wiring]
}
