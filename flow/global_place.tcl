# Global placement stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep each bank's read capture register along its macro's pin edge
# The read data leaves the macro late in the cycle, so the register must sit
# within a short wire of the pins.
set band [expr {round($capture_band * $dbu)}]
set halo [expr {round($macro_pin_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[regexp {g_bank\\?\[(\d+)\\?\]\.capture} [$inst getName] -> bank]} {
        lappend capture($bank) $inst
    } elseif {[[$inst getMaster] getName] eq $macro_master && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        set macro($bank) $inst
    }
}
foreach bank [lsort -integer [array names capture]] {
    set box [$macro($bank) getBBox]
    if {[$macro($bank) getOrient] eq "R0"} {
        set low [expr {[$box yMin] - $halo - $band}]
    } else {
        set low [expr {[$box yMax] + $halo}]
    }
    set region [odb::dbRegion_create $block capture_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $low [$box xMax] [expr {$low + $band}]
    set group [odb::dbGroup_create $region capture_$bank]
    foreach inst $capture($bank) {
        $group addInst $inst
    }
    puts "global place: [llength $capture($bank)] capture flip-flops of bank $bank kept at its pins"
}

# Spread the cells, then place the pins again within their regions
global_placement -density $place_density -skip_io
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance -min_distance_in_tracks

# Put each capture flip-flop at its data pin and hold it there
# A capture flip-flop left anywhere in its band stood up to 400 um from its
# pin, and that wire slows the macro's clock-to-output. The flip-flops stay
# firm through the timing placement.
foreach bank [lsort -integer [array names capture]] {
    set box [$macro($bank) getBBox]
    foreach inst $capture($bank) {
        set pin ""
        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
            if {[$iterm getInst] eq $macro($bank)} {
                set pin [$iterm getBBox]
            }
        }
        if {$pin eq ""} {
            error "global place: [$inst getName] takes no data from its macro"
        }
        set width [[$inst getMaster] getWidth]
        set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
        if {[$macro($bank) getOrient] eq "R0"} {
            set y [expr {[$box yMin] - $halo - [[$inst getMaster] getHeight]}]
        } else {
            set y [expr {[$box yMax] + $halo}]
        }
        $inst setLocation $x $y
    }
}
detailed_placement
foreach bank [array names capture] {
    foreach inst $capture($bank) {
        $inst setPlacementStatus FIRM
    }
}

source flow/ties.tcl
global_placement -density $place_density -incremental

write_db $::env(STAGE_ODB)
