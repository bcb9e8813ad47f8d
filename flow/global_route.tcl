# Global route stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut capacity on every layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Cut it further where rows hold pins
# Rows of equal extent that touch form one area: the channel, the two gap
# columns and the south band.
set spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set row_areas {}
dict for {span ranges} $spans {
    lassign $span x0 x1
    set ranges [lsort -integer -index 0 $ranges]
    lassign [lindex $ranges 0] y0 y1
    foreach range [lrange $ranges 1 end] {
        lassign $range low high
        if {$low > $y1} {
            lappend row_areas [list $x0 $y0 $x1 $y1]
            set y0 $low
        }
        set y1 [expr {max($y1, $high)}]
    }
    lappend row_areas [list $x0 $y0 $x1 $y1]
}
foreach area $row_areas {
    set region [lmap value $area {expr {$value / double($dbu)}}]
    puts "global route: rows in $region"
    foreach {layer adjustment} $row_adjustments {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
}

# Route, and stop on any edge over its capacity
# The summary's last column is the overflow in tracks, which must be 0 before
# detailed routing. A missing summary stops the stage too.
proc route_without_overflow {args} {
    utl::teeStringBegin
    global_route -verbose {*}$args
    set output [utl::teeStringEnd]
    set total {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$}
    if {![regexp -line $total $output -> overflow]} {
        error "global route: no congestion summary after global_route $args"
    }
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
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
route_without_overflow -end_incremental

# Protect the gates against antenna charge before the detailed route
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
write_db $::env(STAGE_ODB)
