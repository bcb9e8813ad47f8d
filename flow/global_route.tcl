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

# Count the pins of the densest tile
# A pin takes a Metal2 track for its access and a landing on Metal3, so a
# wire that passes a gcell with p pins finds a free track with odds
# ((n - 1) / n)^p on a layer of n tracks. p is counted in tiles from the
# placed cells' signal pins over the tile's row area. The tile at the
# access_percentile sets the cut for every row, since the router spreads the
# few denser tiles' wires into their neighbours.
set tile [expr {round($access_tile * $dbu)}]
set gcell_area [expr {$gcell_size * $gcell_size}]
array set row_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] / $tile}]} {$x * $tile < [$box xMax]} {incr x} {
        for {set y [expr {[$box yMin] / $tile}]} {$y * $tile < [$box yMax]} {incr y} {
            set width [expr {min([$box xMax], ($x + 1) * $tile) - max([$box xMin], $x * $tile)}]
            set height [expr {min([$box yMax], ($y + 1) * $tile) - max([$box yMin], $y * $tile)}]
            set key $x,$y
            if {![info exists row_area($key)]} {
                set row_area($key) 0.0
            }
            set row_area($key) [expr {$row_area($key) + $width * $height / double($dbu * $dbu)}]
        }
    }
}
array set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $tile}],[expr {([$box yMin] + [$box yMax]) / 2 / $tile}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            incr pins($key)
        }
    }
}
set densities {}
foreach key [array names pins] {
    if {[info exists row_area($key)] && $row_area($key) >= $gcell_area} {
        lappend densities [expr {$pins($key) * $gcell_area / $row_area($key)}]
    }
}
set densities [lsort -real $densities]
set count [llength $densities]
set dense [lindex $densities [expr {int(ceil($access_percentile * $count)) - 1}]]
set row_adjustments {}
foreach {layer tracks} $gcell_tracks {
    lappend row_adjustments $layer [format %.2f [expr {1.0 - pow(($tracks - 1.0) / $tracks, $dense)}]]
}
puts [format "global route: %d tiles, %.1f pins a gcell at the median, %.1f at %.0f%%, %.1f at most; row cuts %s" \
    $count [lindex $densities [expr {$count / 2}]] $dense [expr {100 * $access_percentile}] [lindex $densities end] $row_adjustments]

# Cut the rows by pin access
# Rows of equal extent that touch form one area: the channel, the two gap
# columns and the south band. An area takes the gcells whose centres it
# holds, so that no gcell is cut twice where two areas meet.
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
    set region {}
    foreach value $area margin {0.1 0.1 -0.1 -0.1} {
        lappend region [expr {round($value / double($dbu) / $gcell_size) * $gcell_size + $margin}]
    }
    lassign $region x0 y0 x1 y1
    if {$x0 >= $x1 || $y0 >= $y1} {
        continue
    }
    puts [format "global route: rows in %.1f %.1f %.1f %.1f" {*}$region]
    foreach {layer adjustment} $row_adjustments {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
}

# Route, and stop on any edge over its capacity
# The summary's last column is the overflow in tracks, which must be 0 before
# detailed routing. A missing summary stops the stage too.
proc route_without_overflow {args} {
    utl::teeStringBegin
    global_route -verbose -congestion_iterations $::congestion_rounds {*}$args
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
# The capacitance limits keep a margin for extraction, which at the slow
# corner sign-off scales by 1.12 over these estimates' rules.
repair_design -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Route again in full, since an incremental update gives up a few tracks
# short of no overflow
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
