# Capacity cuts of the global route

# Cut capacity on every layer
# route_cut_deeper, 0 in the flow, takes that share off what each cut
# leaves, for the probe of route margin.
if {![info exists route_cut_deeper]} {
    set route_cut_deeper 0.0
}
proc deeper {adjustment} {
    return [format %.4f [expr {1.0 - (1.0 - $adjustment) * (1.0 - $::route_cut_deeper)}]]
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer [deeper $adjustment]
}

# Count the pins of the densest tile
# A pin takes a Metal2 track for its access and a landing on Metal3, so a
# wire that passes a gcell with p pins finds a free track with odds
# ((n - 1) / n)^p on a layer of n tracks. p is counted in tiles from the
# placed cells' signal pins over the tile's row area. The tile at the
# access_percentile sets the cut for every row, since the router spreads the
# few denser tiles' wires into their neighbours, and the placement spreads
# their cells (spread_dense_tiles).
source flow/pin_density.tcl
set tile_densities [tile_pin_densities]
set densities [lsort -real [dict values $tile_densities]]
set count [llength $densities]
set dense [density_at $tile_densities $access_percentile]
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
        set_global_routing_region_adjustment $region -layer $layer -adjustment [deeper $adjustment]
    }
}
