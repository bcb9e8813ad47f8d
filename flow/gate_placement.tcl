# Clock gates against the pins that they clock

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell sg13g2_slgcp_1

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc mean_distance {x y xs ys} {
    set total 0.0
    foreach pin_x $xs pin_y $ys {
        set total [expr {$total + abs($pin_x - $x) + abs($pin_y - $y)}]
    }
    return [expr {$total / [llength $xs]}]
}

# Follow each gate's output through the tree's buffers to the clock pins
# The median point of the pins has the least mean distance to them, so the
# excess of the gate's own mean distance over it measures how far the gate
# stands from where its tree would start best. A centroid would not serve
# here: it falls between the two rows of a unit whose registers lie on both
# sides of an SRAM strip.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
        continue
    }
    set xs {}
    set ys {}
    set frontier [list [[$inst findITerm GCLK] getNet]]
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match clk* [$load getName]] && [string match sg13g2_buf* [[$load getMaster] getName]]} {
                lappend frontier [[$load findITerm X] getNet]
                continue
            }
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    if {[llength $xs] == 0} {
        error "gate placement: [$inst getName] clocks no pin"
    }
    set box [[$inst findITerm GCLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set gate_mean [mean_distance $x $y $xs $ys]
    set least_mean [mean_distance [median $xs] [median $ys] $xs $ys]
    lappend rows [list [$inst getName] [llength $xs] $gate_mean $least_mean [expr {$gate_mean - $least_mean}]]
}
if {[llength $rows] == 0} {
    error "gate placement: no $cell in $::env(FINAL_ODB)"
}

# Print the gates from the farthest
puts [format "%-48s %6s %10s %10s %8s" gate pins "mean (um)" "least (um)" "excess"]
set rows [lsort -real -decreasing -index 4 $rows]
foreach row $rows {
    puts [format "%-48s %6d %10.1f %10.1f %8.1f" {*}$row]
}
set excesses [lmap row $rows {lindex $row 4}]
puts [format "gate placement: %d gates of %s, excess median %.1f um, largest %.1f um" [llength $rows] $cell \
    [median $excesses] [lindex $excesses 0]]
