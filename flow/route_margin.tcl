# Route margin of the global-route stage's database

set input_db $::env(INPUT_ODB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route again with every cut deeper by the margin asked for
set route_cut_deeper $::env(ROUTE_CUT_DEEPER)
puts "route margin: every capacity [expr {100 * $route_cut_deeper}]% below the flow's"
source flow/route_cuts.tcl
source flow/route_overflow.tcl
file delete $::env(MARGIN_CONGESTION)
utl::teeStringBegin
global_route -verbose -congestion_iterations $congestion_rounds -congestion_report_file $::env(MARGIN_CONGESTION)

# Stop on a missing summary or on any edge over its capacity
set overflow [route_overflow [utl::teeStringEnd] "route margin"]
puts "route margin: overflow $overflow tracks"
if {$overflow > 0} {
    error "route margin: $overflow tracks over capacity with cuts [expr {100 * $route_cut_deeper}]% deeper, listed in $::env(MARGIN_CONGESTION)"
}
