# Clock tree stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Take the macros' clock pins off the core clock before the tree is built
# The tree builder balances macro clock pins on a tree of their own, which
# clocks the macros well before the registers. The pins are put back on the
# register tree below, at the leaf buffer nearest to each.
set detached {}
if {$cts_detach_macro_clocks} {
    set core_net [[$block findBTerm core_clk] getNet]
    foreach iterm [$core_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend detached $iterm
            $iterm disconnect
        }
    }
    puts "cts: [llength $detached] macro clock pins taken off core_clk"
}

# Build the tree within the fanout limit of 8
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew

# Hang the macro clock pins on the nearest leaf buffer of core_clk
# Leaves are the tree's buffers, reached from the port through buffers alone,
# that drive register clock pins.
if {[llength $detached] > 0} {
    set leaves {}
    set frontier [list [[$block findBTerm core_clk] getNet]]
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $cts_buffers || [[$iterm getMTerm] getName] ne "A"} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            lappend frontier $output
            foreach load [$output getITerms] {
                if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] getName] eq $scan_cell} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    # Skip a leaf that already drives the fanout limit, which binds clocks too
    foreach iterm $detached {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach leaf $leaves {
            set loads [expr {[llength [[[$leaf findITerm X] getNet] getITerms]] - 1}]
            if {$loads >= $cts_max_fanout} {
                continue
            }
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "cts: no leaf buffer of core_clk has room for [[$iterm getInst] getName]"
        }
        $iterm connect [[$best findITerm X] getNet]
    }
    puts "cts: macro clock pins put on the nearest of [llength $leaves] leaf buffers"
}

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold behind the tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_tns
report_wns
report_worst_slack -min
write_db $::env(STAGE_ODB)
