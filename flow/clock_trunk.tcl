# Clock trunk of core_clk

# Find the bands from the macros
# The logic lies in the channel between the strips and in the south band
# under the south strip, joined by the south strip's gap. A sink belongs to
# the channel above the middle of the south strip.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south_macros {}
set north_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {([$box yMin] + [$box yMax]) / 2 < $die_middle} {
            lappend south_macros $inst
        } else {
            lappend north_macros $inst
        }
    }
}
if {[llength $south_macros] == 0 || [llength $north_macros] == 0} {
    error "clock_trunk: no macro strips found"
}
set south_top [tcl::mathfunc::max {*}[lmap inst $south_macros {[$inst getBBox] yMax}]]
set south_bottom [tcl::mathfunc::min {*}[lmap inst $south_macros {[$inst getBBox] yMin}]]
set north_bottom [tcl::mathfunc::min {*}[lmap inst $north_macros {[$inst getBBox] yMin}]]
set band_split [expr {($south_top + $south_bottom) / 2}]
set channel_y [expr {($south_top + $north_bottom) / 2}]

# Centre of the south strip's gap, the widest space between its macros
set edges [lsort -integer -index 0 [lmap inst $south_macros {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set gap_width 0
for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges [expr {$index - 1}] 1]
    set right [lindex $edges $index 0]
    if {$right - $left > $gap_width} {
        set gap_width [expr {$right - $left}]
        set gap_x [expr {($left + $right) / 2}]
    }
}
puts [format "clock_trunk: channel at y %.1f um, bands split at y %.1f um, south gap at x %.1f um" \
    [expr {double($channel_y) / $dbu}] [expr {double($band_split) / $dbu}] [expr {double($gap_x) / $dbu}]]

# Collect the sinks of core_clk and the registers behind them
# A clock gate's position in the tree follows from its registers, so the
# columns are cut on register positions alone.
set core_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set gates {}
set points {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gates $inst
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend points [$load getAvgXY]
            }
        }
    } else {
        lappend points [$iterm getAvgXY]
    }
}

# Cut each band into columns of equal register count
# A tap of at most clock_tap_registers registers needs three levels of
# eight below it.
set bounds [dict create]
foreach band {channel south} {
    set xs {}
    foreach point $points {
        lassign $point found x y
        if {($y >= $band_split) == ($band eq "channel")} {
            lappend xs $x
        }
    }
    set xs [lsort -integer $xs]
    set columns [expr {int(ceil([llength $xs] / double($clock_tap_registers)))}]
    set cuts {}
    for {set column 1} {$column < $columns} {incr column} {
        lappend cuts [lindex $xs [expr {$column * [llength $xs] / $columns}]]
    }
    dict set bounds $band $cuts
    puts "clock_trunk: $band band, [llength $xs] registers in $columns columns"
}

# Name the column of a point
proc clock_column {bounds band_split x y} {
    set band [expr {$y >= $band_split ? "channel" : "south"}]
    set column 0
    foreach cut [dict get $bounds $band] {
        if {$x >= $cut} {
            incr column
        }
    }
    return ${band}_$column
}

# Split a list of loads into parts of at most a given count
# Each cut halves the longer side of the loads' box, so that a part stays
# compact.
proc split_loads {loads most} {
    if {[llength $loads] <= $most} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
    set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lmap load $loads {list [lindex [$load getAvgXY] [expr {$wide ? 1 : 2}]] $load}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set parts [expr {int(ceil([llength $loads] / double($most)))}]
    set cut [expr {round([llength $loads] * double($parts / 2) / $parts)}]
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $most] \
        [split_loads [lrange $sorted $cut end] $most]]
}

# Copy each clock gate into the columns of its registers
# One gate whose registers span several columns puts a deep tree behind it,
# which the rest of the tree is then padded to match. Each column's
# registers of a gate are split into parts of at most clock_gate_registers,
# so that the gate drives the leaf buffers itself and stands in place of a
# buffer level.
set copies 0
set gate_column [dict create]
foreach gate $gates {
    set loads_by_column [dict create]
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [$load getAvgXY] found x y
            dict lappend loads_by_column [clock_column $bounds $band_split $x $y] $load
        }
    }
    set parts {}
    dict for {column loads} $loads_by_column {
        foreach part [split_loads $loads $clock_gate_registers] {
            lappend parts [list $column $part]
        }
    }
    set centres [lmap part $parts {
        set loads [lindex $part 1]
        list [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [$load getAvgXY] 1}]] / [llength $loads]}] \
            [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [$load getAvgXY] 2}]] / [llength $loads]}]
    }]

    # Keep the first part on the gate itself and give each other a copy
    # Each gate stands at the centre of its part.
    for {set index 0} {$index < [llength $parts]} {incr index} {
        lassign [lindex $parts $index] column loads
        lassign [lindex $centres $index] x y
        if {$index == 0} {
            $gate setPlacementStatus PLACED
            $gate setLocation $x $y
            dict set gate_column $gate $column
            continue
        }
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict set gate_column $copy $column
        incr copies
    }
}
puts "clock_trunk: [llength $gates] clock gates, $copies copies"

# Create a cell of the trunk with a net on its output
proc trunk_cell {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

# Hang the sinks on their column's tap
set taps [dict create]
set tap_sinks [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[dict exists $gate_column $inst]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend tap_sinks [clock_column $bounds $band_split $x $y] $iterm
}
dict for {gate column} $gate_column {
    dict lappend tap_sinks $column [$gate findITerm CLK]
}
foreach column [lsort -dictionary [dict keys $tap_sinks]] {
    set pins [dict get $tap_sinks $column]
    set points {}
    foreach iterm $pins {
        lappend points [$iterm getAvgXY]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
    set tap [trunk_cell $block $clock_tap_cell clock_tap_$column $x $y]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect [[$tap findITerm X] getNet]
    }
    dict set taps $column $tap
}

# Hub buffers over the south gap, one for each side of the trunk
# The root's wire runs along the channel to the mouth of the south gap,
# where one buffer drives the channel's taps west of the gap, one those
# east of it, and one each the south band's taps west and east of the gap.
# Each wire then carries few taps, and no level of branches is needed.
set side_taps [dict create]
dict for {column tap} $taps {
    lassign [$tap getLocation] x y
    set side [expr {$x < $gap_x ? "west" : "east"}]
    if {[string match south_* $column]} {
        set side south_$side
    }
    dict lappend side_taps $side $tap
}
set root_pin [[$block findBTerm core_clk] getBBox]
set root_x [expr {[$root_pin xMin] - round($clock_root_inset * $dbu)}]
set root_y [expr {max(([$root_pin yMin] + [$root_pin yMax]) / 2, $south_top + round($clock_root_inset * $dbu))}]
set root [trunk_cell $block $clock_trunk_cell clock_root $root_x $root_y]
[$root findITerm A] connect $core_net
dict for {side hub_taps} $side_taps {
    set hub [trunk_cell $block $clock_trunk_cell clock_hub_$side $gap_x $channel_y]
    [$hub findITerm A] connect [[$root findITerm X] getNet]
    foreach tap $hub_taps {
        [$tap findITerm A] connect [[$hub findITerm X] getNet]
    }
}
puts "clock_trunk: root, [dict size $side_taps] hub buffers and [dict size $taps] taps"

# Route the trunk wide on the upper layers
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|hub|branch_)} [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm X] getNet]
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $clock_trunk_layers [get_nets [lmap net $trunk_nets {$net getName}]]
detailed_placement
