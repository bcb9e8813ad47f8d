# Floorplan stage

source flow/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Set the die, the core and the geometry from floorplan.py
source $::env(FLOORPLAN_GEOMETRY)

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place each bank's macro in its column
# Bank b sits in column b div 2: even banks in the north strip, odd in the south.
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] || ![info exists macro_site($bank)]} {
        error "floorplan: no bank number in macro [$inst getName]"
    }
    lassign $macro_site($bank) x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $bank
    puts "floorplan: bank $bank [$inst getName] at $x $y $orient"
}
if {[lsort -integer $placed] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: expected banks 0 to 7, found [lsort -integer $placed]"
}

# Keep cells and rails out of the south gap and the mouths
# The test ports climb the south gap, and the buses that climb a gap turn
# along the channel where the gap opens into it. Cells, and the rails'
# TopMetal1 via stacks, in the south gap and the mouths would take the
# tracks that these wires need. In the narrower gap of release 1.4 the
# port buffers that its rows held took the last tracks at the mouth (run
# r39), so the gap keeps no rows. The north gap keeps its rows for the gyro
# FIFO's write side.
lassign $placement_blockage(south_west) - - gap_west
lassign $placement_blockage(south_east) gap_east
lassign $floorplan_channel - channel_south - channel_north
set mouth_west [expr {$gap_west - $mouth_reach}]
set mouth_east [expr {$gap_east + $mouth_reach}]
lassign $placement_blockage(south_west) - strip_south - strip_north
set placement_blockage(south_gap) [list $gap_west $strip_south $gap_east $strip_north]
set placement_blockage(south_mouth) [list $gap_west [expr {$channel_south - $mouth_depth}] $gap_east [expr {$channel_south + $south_mouth_height}]]

# Leave the capture rows beside the south mouth to the pins below them
# Bank pins under a mouth that reaches over them get their capture
# flip-flops and ties beyond its ends, and every such wire turns there too.
set capture_top [expr {$channel_south + $macro_pin_halo + $capture_band}]
set placement_blockage(south_mouth_west) [list $mouth_west $capture_top $gap_west [expr {$channel_south + $south_mouth_height}]]
set placement_blockage(south_mouth_east) [list $gap_east $capture_top $mouth_east [expr {$channel_south + $south_mouth_height}]]

# Keep the rows just above the capture bands beside the south mouth for wires
# The buses to the south banks' pins run there, and the repairs' buffers on
# them lined up in the first free rows, where the mouth's wires turn.
set placement_blockage(south_lane_west) [list [expr {$mouth_west - $lane_length}] $capture_top $mouth_west [expr {$capture_top + $lane_height}]]
set placement_blockage(south_lane_east) [list $mouth_east $capture_top [expr {$mouth_east + $lane_length}] [expr {$capture_top + $lane_height}]]
set placement_blockage(north_mouth) [list $mouth_west [expr {$channel_north - $mouth_reach}] $mouth_east [expr {$channel_north + $mouth_depth}]]

# Keep cells out of the south ends of the gap and of the slots between
# paired south macros
# These carry the wires between the south band and the channel, and the
# repairs' buffers on those wires gathered where they enter the band.
set passages [list gap $gap_west $gap_east]
foreach {west east} {1 3 5 7} {
    set slot_east [lindex $macro_site($east) 0]
    lappend passages slot_${west}_${east} [expr {$slot_east - $macro_pair_spacing}] $slot_east
}
foreach {name passage_west passage_east} $passages {
    set placement_blockage(${name}_south_end) [list [expr {$passage_west - $passage_end_reach}] \
        [expr {$strip_south - $passage_end_depth}] [expr {$passage_east + $passage_end_reach}] $strip_south]
}

# Keep lanes along the strip's south edge beside the gap's south end too
set placement_blockage(gap_south_lane_west) [list [expr {$gap_west - $passage_end_reach - $lane_length}] \
    [expr {$strip_south - $lane_height}] [expr {$gap_west - $passage_end_reach}] $strip_south]
set placement_blockage(gap_south_lane_east) [list [expr {$gap_east + $passage_end_reach}] \
    [expr {$strip_south - $lane_height}] [expr {$gap_east + $passage_end_reach + $lane_length}] $strip_south]

# Block placement over the keep-out, the strips and the mouths
foreach name [lsort [array names placement_blockage]] {
    create_blockage -region $placement_blockage($name)
}


# Block routing on every layer over the keep-out
set keepout_dbu [lmap value $floorplan_keepout {expr {round($value * $dbu)}}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# Cut the rows under every blockage
# Rows left in the keep-out would get Metal1 rails from the grid.
proc cut_rows_under {block box} {
    lassign $box x0 y0 x1 y1
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 || [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} {
            continue
        }
        set site [$row getSite]
        set pitch [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] row_x row_y
        set count [$row getSiteCount]
        odb::dbRow_destroy $row
        set west [expr {max(0, ($x0 - $row_x) / $pitch)}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL [expr {min($west, $count)}] $pitch
        }
        set first [expr {($x1 - $row_x + $pitch - 1) / $pitch}]
        if {$first < $count} {
            odb::dbRow_create $block ${name}_e $site [expr {$row_x + $first * $pitch}] $row_y $orient HORIZONTAL [expr {$count - $first}] $pitch
        }
    }
}
foreach name [lsort [array names placement_blockage]] {
    cut_rows_under $block [lmap value $placement_blockage($name) {expr {round($value * $dbu)}}]
}
puts "floorplan: [llength [$block getRows]] rows"

# Place pins by interface, in release 1.3's order along each edge
# The chip's top level connects to the pins in that order, so each region
# keeps its pins as one group in the order of flow/pin_order.tcl.
source flow/pin_order.tcl
array set die_edge {left west right east top north bottom south}
foreach name [lsort [array names pin_region]] {
    lassign $pin_region($name) edge low high patterns
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set ordered [lmap pin $pin_order($die_edge($edge)) {expr {$pin in $names ? $pin : [continue]}}]
    if {[llength $ordered] != [llength $names]} {
        error "floorplan: $name has [llength $names] pins, [llength $ordered] of them in the $die_edge($edge) edge's order"
    }
    puts "floorplan: [llength $names] pins of $name on the $edge edge from $low to $high um"
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
    set_io_pin_constraint -pin_names $ordered -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance -min_distance_in_tracks

# Build the power grid
source flow/power_grid.tcl

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_ODB)
