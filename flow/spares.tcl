# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the logic cells in bins
# Fill, tie and macro cells are not logic that a later fix would change. Each
# bin keeps its cell count and its cells' mean position, and the unit that
# has most cells in it (the first level of the name, or top).
set bin_size [expr {round($spare_bin * $dbu)}]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_tie* [$master getName]]} {
        continue
    }
    if {![regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
        set unit top
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {$x / $bin_size}],[expr {$y / $bin_size}]
    if {![info exists bin_count($key)]} {
        set bin_count($key) 0
        set bin_x($key) 0.0
        set bin_y($key) 0.0
    }
    incr bin_count($key)
    set bin_x($key) [expr {$bin_x($key) + double($x) / $dbu}]
    set bin_y($key) [expr {$bin_y($key) + double($y) / $dbu}]
    incr bin_units($key,$unit)
    incr unit_count($unit)
    incr total
}
set bins {}
foreach key [array names bin_count] {
    lappend bins [list [expr {$bin_x($key) / $bin_count($key)}] [expr {$bin_y($key) / $bin_count($key)}] $bin_count($key) $key]
}
set bins [lsort -real -index 0 [lsort -real -index 1 $bins]]
set spare_size [expr {[llength $spare_cells] / 2}]
puts "spares: $total logic cells in [llength $bins] bins of $spare_bin um"

# Find the nearest of a list of points
proc nearest {x y points} {
    set best -1
    set best_distance 0
    set index 0
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

# Place the groups at the centres of the logic
# Weighted k-means over the bins puts about spare_share of the logic cells
# where the cells are, so each unit gets groups in proportion to its logic.
# Each centre then moves onto the nearest bin of its cluster, so that no
# centre falls on a macro strip between two parts of a cluster.
set count [expr {max(1, round($spare_share * $total / $spare_size))}]
set centres {}
for {set i 0} {$i < $count} {incr i} {
    lappend centres [lrange [lindex $bins [expr {int(($i + 0.5) * [llength $bins] / $count)}]] 0 1]
}
for {set round 0} {$round < $spare_kmeans_rounds} {incr round} {
    array unset sum_x
    array unset sum_y
    array unset sum_weight
    array unset members
    foreach bin $bins {
        lassign $bin x y weight
        set index [lindex [nearest $x $y $centres] 0]
        set sum_x($index) [expr {[info exists sum_x($index)] ? $sum_x($index) + $x * $weight : $x * $weight}]
        set sum_y($index) [expr {[info exists sum_y($index)] ? $sum_y($index) + $y * $weight : $y * $weight}]
        set sum_weight($index) [expr {[info exists sum_weight($index)] ? $sum_weight($index) + $weight : $weight}]
        lappend members($index) $bin
    }
    set moved {}
    for {set i 0} {$i < $count} {incr i} {
        if {[info exists sum_weight($i)]} {
            set mean [list [expr {$sum_x($i) / $sum_weight($i)}] [expr {$sum_y($i) / $sum_weight($i)}]]
            lappend moved [lrange [lindex $members($i) [lindex [nearest {*}$mean $members($i)] 0]] 0 1]
        } else {
            lappend moved [lindex $centres $i]
        }
    }
    set centres $moved
}

# Add a group at the farthest bin until every bin is within reach
# Sparse logic, such as the port buffers along the edges, is far from the
# dense centres.
set distances [lmap bin $bins {lindex [nearest [lindex $bin 0] [lindex $bin 1] $centres] 1}]
while {1} {
    set farthest [tcl::mathfunc::max {*}$distances]
    if {$farthest <= $spare_reach} {
        break
    }
    set bin [lindex $bins [lsearch -exact -real $distances $farthest]]
    lassign $bin x y
    lappend centres [list $x $y]
    set distances [lmap distance $distances other $bins {
        expr {min($distance, hypot([lindex $other 0] - $x, [lindex $other 1] - $y))}
    }]
}
puts [format "spares: %d groups by share, %d in all, every bin centre within %.1f um of one" \
    $count [llength $centres] $farthest]

# Name each group by the unit with most cells around it
# The groups added for reach serve sparse logic and take the small mix.
set groups {}
foreach centre $centres {
    set key ""
    lassign $centre x y
    foreach bin $bins {
        if {[lindex $bin 0] == $x && [lindex $bin 1] == $y} {
            set key [lindex $bin 3]
        }
    }
    set unit top
    set most 0
    foreach name [array names unit_count] {
        if {[info exists bin_units($key,$name)] && $bin_units($key,$name) > $most} {
            set unit $name
            set most $bin_units($key,$name)
        }
    }
    lappend groups [list $x $y $unit [expr {[llength $groups] < $count ? $spare_cells : $spare_small_cells}]]
    incr unit_groups($unit)
}
foreach unit [lsort [array names unit_count]] {
    set groups_here [expr {[info exists unit_groups($unit)] ? $unit_groups($unit) : 0}]
    puts [format "spares: %-22s %6d cells (%4.1f %%) %3d groups (%4.1f %%)" $unit $unit_count($unit) \
        [expr {100.0 * $unit_count($unit) / $total}] $groups_here [expr {100.0 * $groups_here / [llength $groups]}]]
}

# Find the root clock net of a flip-flop
# A spare flip-flop takes the ungated clock of the nearest flip-flop, so
# that a fix can use it behind no clock gate of the design's.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_cell} {
        lassign [$inst getLocation] x y
        lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    }
}
proc root_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "spares: clock net [$net getName] has no driver"
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return $net
}

# Create the groups
# Every input of a group is tied low by its own tie cells, at most
# max_fanout pins each, and every output is left open. The gates are kept
# out of repair by dont_touch. The flip-flops are not, since the clock tree
# builder must take them as sinks. A tie net takes another name than its
# cell, since a Verilog netlist holds nets and cells in one name space.
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}
set index 0
array set clock_count {}
set created 0
foreach group $groups {
    lassign $group x y unit mix
    set prefix [format "spare_g%02d" $index]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set instances {}
    set tie_pins {}
    foreach {name master} $mix {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$name]
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        set spare($name) $inst
        lappend instances $inst
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                lappend tie_pins [list $name [$mterm getName]]
            }
        }
    }

    # Tie the inputs low
    set ties [expr {int(ceil([llength $tie_pins] / double($spare_tie_fanout)))}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        set net [odb::dbNet_create $block ${prefix}_low$tie]
        [$inst findITerm $tie_pin] connect $net
        foreach pin [lrange $tie_pins [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            [$spare([lindex $pin 0]) findITerm [lindex $pin 1]] connect $net
        }
        lappend instances $inst
    }

    # Hang the flip-flops on the nearest flip-flop's root clock
    set clock [root_clock [lindex [lindex $flops [lindex [nearest $x $y $flops] 0]] 2]]
    foreach {name master} $mix {
        if {$master eq $scan_cell} {
            [$spare($name) findITerm CLK] connect $clock
            incr clock_count([$clock getName])
            lappend clock_flops([$clock getName]) [list $x $y $spare($name)]
        }
    }

    # Keep the gates out of repair
    foreach inst $instances {
        if {[[$inst getMaster] getName] ne $scan_cell} {
            $inst setDoNotTouch 1
        }
    }
    puts [format "spares: %s of %s at %.1f %.1f, %d cells, flip-flops on %s" $prefix $unit $x $y \
        [llength $instances] [$clock getName]]
    incr created [llength $instances]
    incr index
}
puts "spares: $created cells in [llength $groups] groups, spare flip-flops by clock: [array get clock_count]"

# Split flip-flops into regions by position
# The longer side of the region's extent is cut so that each part gets its
# share of the flip-flops, until every part is one region.
proc split_region {flops parts} {
    if {$parts <= 1} {
        return [list $flops]
    }
    set xs [lmap flop $flops {lindex $flop 0}]
    set ys [lmap flop $flops {lindex $flop 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $flops]
    set first_parts [expr {$parts / 2}]
    set cut [expr {round([llength $flops] * double($first_parts) / $parts)}]
    return [concat [split_region [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
        [split_region [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Gate the spare flip-flops' clock by region
# A gate clocks its region's flip-flops only while its domain's synchronized
# reset is asserted or scan_en is high, so every register keeps a clock in
# every mode while the spares cost one gate clock pin per region. A region
# holds at most spare_gate_flops flip-flops, so that a fix which ties a gate
# open wakes few unused ones. Each gate stands at the logic nearest to its
# flip-flops' centroid and is legalized with the groups.
set gate_master [[ord::get_db] findMaster $spare_gate_cell]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "spares: no net scan_en for the spare clock gates"
}
set gate_index 0
foreach clock_name [lsort [array names clock_flops]] {
    set clock [$block findNet $clock_name]
    set enable [$block findNet [dict get $spare_gate_enables $clock_name]]
    if {$enable eq "NULL"} {
        error "spares: no reset net [dict get $spare_gate_enables $clock_name] to enable the gates of $clock_name"
    }
    set parts [expr {int(ceil([llength $clock_flops($clock_name)] / double($spare_gate_flops)))}]
    foreach region [split_region $clock_flops($clock_name) $parts] {
        set name [format "spare_cg_%02d" $gate_index]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $region {lindex $flop 0}]] / [llength $region]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $region {lindex $flop 1}]] / [llength $region]}]
        set spread [tcl::mathfunc::max {*}[lmap flop $region {
            expr {abs([lindex $flop 0] - $centre_x) + abs([lindex $flop 1] - $centre_y)}
        }]]
        lassign [lindex $bins [lindex [nearest $centre_x $centre_y $bins] 0]] x y

        set gate [odb::dbInst_create $block $gate_master $name]
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus FIRM
        set gated [odb::dbNet_create $block ${name}_clk]
        [$gate findITerm CLK] connect $clock
        [$gate findITerm GATE] connect $enable
        [$gate findITerm SCE] connect $scan_enable
        [$gate findITerm GCLK] connect $gated
        foreach flop $region {
            set pin [[lindex $flop 2] findITerm CLK]
            $pin disconnect
            $pin connect $gated
        }
        puts [format "spares: %s on %s at %.1f %.1f, enable %s, %d flip-flops within %.1f um" $name $clock_name \
            $x $y [$enable getName] [llength $region] $spread]
        incr gate_index
    }
}
puts "spares: $gate_index clock gates for the spare flip-flops"
