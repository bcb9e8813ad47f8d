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

# Keep port A's test multiplexers and port B's test gates above the south mouth
# Placed by their ports in the south band, their outputs climbed the south
# gap and the 10 um slots between paired macros to the macros' pins, which
# face the channel, and filled the slots. Above the mouth only the port's
# own wire climbs the gap. The region stays small, because the placer keeps
# every other cell out of a region's area.
set macro_pins {}
set south_edges {}
foreach bank [array names macro] {
    set box [$macro($bank) getBBox]
    if {[$macro($bank) getOrient] ne "R0"} {
        lappend south_edges [list [$box xMin] [$box xMax] [$box yMax]]
    }
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$macro($bank) getName]] -filter "direction == input"]
}
set south_edges [lsort -integer -index 0 $south_edges]
set gap_width 0
for {set index 1} {$index < [llength $south_edges]} {incr index} {
    set left [lindex $south_edges [expr {$index - 1}] 1]
    set right [lindex $south_edges $index 0]
    if {$right - $left > $gap_width} {
        set gap_width [expr {$right - $left}]
        set gap_west $left
        set gap_east $right
    }
}
set south_top [tcl::mathfunc::max {*}[lmap edge $south_edges {lindex $edge 2}]]

# Find the cells between the test ports and the macros
set test_cells [dict create]
foreach port {mbist_a_* mbist_b_*} {
    set reached [dict create]
    foreach pin [get_fanout -from [get_ports $port] -flat -trace_arcs all] {
        dict set reached [get_full_name $pin] 1
    }
    foreach pin [get_fanin -to $macro_pins -flat -trace_arcs all] {
        if {[dict exists $reached [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
            dict set test_cells [get_full_name [get_cells -of_objects $pin]] $port
        }
    }
}
if {[dict size $test_cells] == 0} {
    error "global place: no memory-test multiplexers found between the test ports and the macros"
}

# Give them ten rows across the gap's width at the mouth's north end
set region_south [expr {$south_top + round($south_mouth_height * $dbu)}]
set region_north [expr {$region_south + 10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set region [odb::dbRegion_create $block test_multiplexers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $gap_west $region_south $gap_east $region_north
set group [odb::dbGroup_create $region test_multiplexers]
dict for {name port} $test_cells {
    $group addInst [$block findInst $name]
}
puts [format "global place: %d memory-test multiplexers and gates, %d of port A, kept at x %.1f to %.1f um, y %.1f to %.1f um" \
    [dict size $test_cells] [dict size [dict filter $test_cells value mbist_a_*]] \
    [expr {double($gap_west) / $dbu}] [expr {double($gap_east) / $dbu}] \
    [expr {double($region_south) / $dbu}] [expr {double($region_north) / $dbu}]]

# Keep the register file in the middle of the channel
# Left to the placer, a netlist with one gate more put the file at the
# channel's west end and its read registers and half the solver in the
# south band, so 521 nets crossed the south strip instead of 273. The
# slots and the gap then filled, and the ECO's routes found no track (run
# r66). The region stands above the test multiplexers and clear of the
# north mouth, centred on the gaps, with the solver and the mapper either
# side of it.
set file_centre [expr {($gap_west + $gap_east) / 2}]
set file_half [expr {round($register_file_width * $dbu / 2)}]
set file_south [expr {$south_top + round($register_file_offset * $dbu)}]
set file_north [expr {$file_south + round($register_file_height * $dbu)}]
set region [odb::dbRegion_create $block register_file]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$file_centre - $file_half}] $file_south [expr {$file_centre + $file_half}] $file_north
set group [odb::dbGroup_create $region register_file]
set file_cells 0
foreach inst [$block getInsts] {
    if {[string match u_pose_file.* [$inst getName]]} {
        $group addInst $inst
        incr file_cells
    }
}
if {$file_cells == 0} {
    error "global place: no register file cells found"
}
puts [format "global place: %d register file cells kept at x %.1f to %.1f um, y %.1f to %.1f um" $file_cells \
    [expr {double($file_centre - $file_half) / $dbu}] [expr {double($file_centre + $file_half) / $dbu}] \
    [expr {double($file_south) / $dbu}] [expr {double($file_north) / $dbu}]]

# Keep cells out of the south band's east pocket
# Below the east pair, from its slot to the keep-out, the band ends against
# the keep-out, so a cell placed there reaches the channel only through the
# 10 um slot. A netlist with one flip-flop more put 1,094 solver cells
# there and at the slot's west side, and the global route after the timing
# repair ran 2 tracks over at the slot's south end (run r69). The blockage
# reaches south_pocket_margin west of the slot, since the pocket alone left
# the cells at the slot's west side and a read clock that the ECO stage
# could not trim.
set east_pair [lrange $south_edges end-1 end]
set slot_west [lindex $east_pair 0 1]
set pocket_east ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == 0 && [$box xMax] == [[$block getDieArea] xMax]} {
        set pocket_east [$box xMin]
    }
}
if {$pocket_east eq ""} {
    error "global place: no keep-out blockage found on the die's south-east corner"
}
set pocket_west [expr {$slot_west - round($south_pocket_margin * $dbu)}]
set pocket_north [tcl::mathfunc::min {*}[lmap bank [array names macro] {
    expr {[$macro($bank) getOrient] eq "R0" ? [[$block getDieArea] yMax] : [[$macro($bank) getBBox] yMin]}
}]]
odb::dbBlockage_create $block $pocket_west 0 $pocket_east $pocket_north
puts [format "global place: south band kept clear at x %.1f to %.1f um, y 0 to %.1f um" \
    [expr {double($pocket_west) / $dbu}] [expr {double($pocket_east) / $dbu}] [expr {double($pocket_north) / $dbu}]]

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
