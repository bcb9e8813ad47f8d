# Signal pins a gcell, in tiles of access_tile over the rows

# Returns a dict from tile key x,y to the placed cells' signal pins a gcell
# of the tile's row area, for tiles that hold at least one gcell of rows.
proc tile_pin_densities {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {round($::access_tile * $dbu)}]
    set gcell_area [expr {$::gcell_size * $::gcell_size}]
    set row_area [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set x [expr {[$box xMin] / $tile}]} {$x * $tile < [$box xMax]} {incr x} {
            for {set y [expr {[$box yMin] / $tile}]} {$y * $tile < [$box yMax]} {incr y} {
                set width [expr {min([$box xMax], ($x + 1) * $tile) - max([$box xMin], $x * $tile)}]
                set height [expr {min([$box yMax], ($y + 1) * $tile) - max([$box yMin], $y * $tile)}]
                set area [expr {$width * $height / double($dbu * $dbu)}]
                if {[dict exists $row_area $x,$y]} {
                    set area [expr {$area + [dict get $row_area $x,$y]}]
                }
                dict set row_area $x,$y $area
            }
        }
    }
    set pins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set key [tile_of $inst $tile]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict incr pins $key
            }
        }
    }
    set densities [dict create]
    dict for {key count} $pins {
        if {[dict exists $row_area $key] && [dict get $row_area $key] >= $gcell_area} {
            dict set densities $key [expr {$count * $gcell_area / [dict get $row_area $key]}]
        }
    }
    return $densities
}

# Tile key of an instance's centre
proc tile_of {inst tile} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2 / $tile}],[expr {([$box yMin] + [$box yMax]) / 2 / $tile}]
}

# Density at a share of the sorted tiles, and at the median and the top
proc density_at {densities share} {
    set values [lsort -real [dict values $densities]]
    return [lindex $values [expr {int(ceil($share * [llength $values])) - 1}]]
}

# Pad the movable cells of every tile denser than the global route's cut
# assumes, and legalize, so that their pins spread into the neighbours
# The cut of every row comes from the tile at access_percentile; a denser
# tile needs the router to lead its wires round it, and the route margin's
# first edge over capacity stood in such a tile (run r46). Returns the
# padded cells' count.
proc spread_dense_tiles {sites} {
    set block [ord::get_db_block]
    set tile [expr {round($::access_tile * [$block getDbUnitsPerMicron])}]
    set densities [tile_pin_densities]
    set limit [density_at $densities $::access_percentile]
    set before [lindex [lsort -real [dict values $densities]] end]
    set dense {}
    dict for {key density} $densities {
        if {$density > $limit} {
            lappend dense $key
        }
    }
    set padded {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
                && [tile_of $inst $tile] in $dense} {
            lappend padded $inst
        }
    }
    if {[llength $padded] > 0} {
        set_placement_padding -instances $padded -left $sites -right $sites
        detailed_placement
    }
    set densities [tile_pin_densities]
    puts [format "pin spread: %d tiles over %.1f pins a gcell, %d cells padded by %d sites; densest %.1f, now %.1f, and %.1f at %.0f%%" \
        [llength $dense] $limit [llength $padded] $sites $before [lindex [lsort -real [dict values $densities]] end] \
        [density_at $densities $::access_percentile] [expr {100 * $::access_percentile}]]
    return [llength $padded]
}
