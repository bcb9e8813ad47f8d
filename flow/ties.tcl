# Shared tie cells

# Gather each tie cell's loads through its buffer tree
# The netlist holds one tie cell of each level, whose nets reach every
# constant pin of the block through buffers and inverters. Each group of up
# to tie_fanout pins within a square of tie_bin gets a tie cell of its own
# instead, so that no constant is routed across the block.
set tie_masters [dict create high [[ord::get_db] findMaster $tie_high_cell] low [[ord::get_db] findMaster $tie_low_cell]]
set tie_output [dict create high L_HI low L_LO]
set old_ties {}
set tree_cells {}
set loads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {$master eq $tie_high_cell} {
        set level high
    } elseif {$master eq $tie_low_cell} {
        set level low
    } else {
        continue
    }
    set root [[$inst findITerm [dict get $tie_output $level]] getNet]
    if {$root eq "NULL"} {
        continue
    }
    lappend old_ties [list $inst $root]
    set frontier [list $root $level]
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier net value]
        foreach bterm [$net getBTerms] {
            lappend loads [list bterm $bterm $value $root]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $load_master -> kind]} {
                lappend tree_cells $load
                set output [$load findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                set next [expr {$kind eq "inv" ? ($value eq "high" ? "low" : "high") : $value}]
                lappend frontier [$output getNet] $next
            } else {
                lappend loads [list iterm $iterm $value $root]
            }
        }
    }
}

# Take the buffer trees out
foreach load $loads {
    lassign $load kind term
    $term disconnect
}
foreach cell $tree_cells {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $cell
}

# Name each new tie cell tie_LEVEL_N and its net const_LEVEL_N
# A cell and a net of one name clash in the Verilog netlist.

# Give each port a tie cell of its own
# Scan stitching later takes the scan outputs off them.
set pins [dict create]
set made 0
foreach load $loads {
    lassign $load kind term value root
    if {$kind eq "bterm"} {
        set name tie_${value}_[incr made]
        set tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
        set net [odb::dbNet_create $block const_${value}_$made]
        [$tie findITerm [dict get $tie_output $value]] connect $net
        $term connect $net
        lassign [$term getFirstPinLocation] found x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        continue
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Tie each macro pin from its bank's capture band
    # The band holds only its own group, so a tie of a macro pin would
    # otherwise stand in the first row above it, among the buses.
    set load_inst [$term getInst]
    if {[[$load_inst getMaster] isBlock]} {
        set name tie_${value}_[incr made]
        set tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
        set net [odb::dbNet_create $block const_${value}_$made]
        [$tie findITerm [dict get $tie_output $value]] connect $net
        $term connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        if {[regexp {g_bank\\?\[(\d+)\\?\]} [$load_inst getName] -> bank] && [$block findGroup capture_$bank] ne "NULL"} {
            [$block findGroup capture_$bank] addInst $tie
        }
        continue
    }
    set bin [expr {round($tie_bin * $dbu)}]
    dict lappend pins [list $value [expr {$x / $bin}] [expr {$y / $bin}]] [list $term $x $y]
}

# Give each cluster of nearby pins a tie cell at its centroid
# Clusters grow from the bin's lowest corner by nearest pins, which keeps
# each tie's wires short where a bin holds more pins than one tie may drive.
dict for {key group} $pins {
    lassign $key value
    while {[llength $group] > 0} {
        set seed_index 0
        set seed_sum ""
        set index 0
        foreach pin $group {
            lassign $pin term x y
            if {$seed_sum eq "" || $x + $y < $seed_sum} {
                set seed_sum [expr {$x + $y}]
                set seed_index $index
            }
            incr index
        }
        lassign [lindex $group $seed_index] seed seed_x seed_y
        set ranked {}
        foreach pin $group {
            lassign $pin term x y
            lappend ranked [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $pin]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set chunk {}
        set group {}
        foreach entry $ranked {
            if {[llength $chunk] < $tie_fanout} {
                lappend chunk [lindex $entry 1]
            } else {
                lappend group [lindex $entry 1]
            }
        }
        set name tie_${value}_[incr made]
        set tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
        set net [odb::dbNet_create $block const_${value}_$made]
        [$tie findITerm [dict get $tie_output $value]] connect $net
        set sum_x 0
        set sum_y 0
        foreach pin $chunk {
            lassign $pin term x y
            $term connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
        $tie setPlacementStatus PLACED
    }
}

# Remove the netlist's tie cells
foreach old $old_ties {
    lassign $old inst net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts [format "ties: %d pins of %d tie cells, %d buffers and inverters removed, %d tie cells made" \
    [llength $loads] [llength $old_ties] [llength $tree_cells] $made]
