# Clock tree stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
source flow/delay_cells.tcl
source flow/clock_trim.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Take the macros' clock pins off the core clock before the tree is built
# The tree builder balances macro clock pins on a tree of their own, which
# clocks the macros well before the registers. The pins are put back on the
# register tree below.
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

# Lay the trunk from the pin to the taps
source flow/clock_trunk.tcl

# Buffer the enables of the copied gates
# A gate's enable now reaches copies across the die on one net, which left
# the solver's enable 6.1 ns late on placement estimates and took the
# repair behind the tree 2,300 buffers (run r55).
estimate_parasitics -placement
repair_design
detailed_placement

# Keep the builder to the cells of its list
# It sizes by load beyond -buf_list, and took sg13g2_buf_16 for 689 of its
# 1,374 cells, leaves of seven registers among them (run r55).
set larger [get_lib_cells -quiet [lmap cell $cts_buffers {expr {$cell in $cts_tree_buffers ? [continue] : "*/$cell"}}]]
set_dont_use $larger

# Build the trees behind the clock gates first
# The taps' trees then take each gate's own delay into their balance.
estimate_parasitics -placement
set gate_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gate_nets -buf_list $cts_tree_buffers -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew -max_slew $cts_max_slew

# Build the taps' trees and gyro_clk's tree within the fanout limit of 8
set tap_nets [lmap {column tap} $taps {[[$tap findITerm X] getNet] getName}]
clock_tree_synthesis -clk_nets [concat $tap_nets gyro_clk] -buf_list $cts_tree_buffers -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew -max_slew $cts_max_slew

unset_dont_use $larger

# Size each tap to bring its registers to the mean arrival
trim_taps cts $clock_tap_trims $clock_slew_limit

# Clock the SRAMs' read ports early
# The macro's clock-to-output takes almost all of the 120 MHz period, so
# each SRAM's read clock pins get a buffer of their own, on a tree net high
# enough for the pins to lead the registers' mean by about sram_clock_lead.
# Sign-off allows a macro on a port path 500 ps from that mean.
if {[llength $detached] > 0} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement

    # Mean arrival at the registers' clock pins
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "direction == input"] {
        if {[get_property $pin is_clock] && [get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    set mean [expr {$total / $count}]
    set target [expr {$mean - $sram_clock_lead}]
    puts [format "cts: mean register clock arrival %.3f ns over %d pins, SRAM read clock target %.3f ns" $mean $count $target]

    # Group the taken pins by macro
    set by_macro [dict create]
    foreach iterm $detached {
        dict lappend by_macro [[$iterm getInst] getName] $iterm
    }

    # Wire a macro's read clock buffer to a tap, with a delay cell if given
    proc hang_read_clock {block buffer delay tap driver delay_master} {
        $buffer swapMaster [[ord::get_db] findMaster $driver]
        foreach iterm [list [$buffer findITerm A] [$delay findITerm A]] {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        if {$delay_master eq ""} {
            [$buffer findITerm A] connect $tap
        } else {
            $delay swapMaster [[ord::get_db] findMaster $delay_master]
            [$delay findITerm A] connect $tap
            [$buffer findITerm A] connect [[$delay findITerm X] getNet]
        }
        estimate_parasitics -placement
    }

    # Climb the tree above each bank's capture registers
    # The read clock hangs on an ancestor of the leaf buffer that clocks the
    # bank's capture registers, up to the first that is early enough with
    # the strongest driver and the shortest delay cell, since every setting
    # kept has a delay cell. That ancestor and the ones below and above it
    # are tried with each driver and delay cell, and the arrival nearest the
    # target is kept.
    set buffer_master [[ord::get_db] findMaster [lindex $sram_clock_drivers 0]]
    set delay_master [[ord::get_db] findMaster [lindex $sram_clock_delays end]]
    set index 0
    set off 0
    dict for {macro pins} $by_macro {
        regexp {g_bank\\?\[(\d+)\\?\]} $macro -> bank
        set capture [lindex [get_cells "u_line_buffer.g_bank\\\[$bank\\\].capture*"] 0]
        set leaf [[[[$block findInst [get_full_name $capture]] findITerm CLK] getNet] getFirstOutput]
        set ancestor [$leaf getInst]
        set net [odb::dbNet_create $block sram_read_clock_$index]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $buffer_master sram_read_clock_buffer_$index]
        set delayed [odb::dbNet_create $block sram_read_clock_delayed_$index]
        $delayed setSigType CLOCK
        set delay [odb::dbInst_create $block $delay_master sram_read_clock_delay_$index]
        [$delay findITerm X] connect $delayed
        [$buffer findITerm X] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
        set box [[lindex $pins 0] getBBox]
        set side [expr {[$box yMin] > [[$block getDieArea] yMax] / 2 ? -20000 : 20000}]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2 + $side}]
        $buffer setPlacementStatus PLACED
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED

        # Find the first ancestor early enough with the strongest driver
        set taps {}
        for {set level 1} {$level <= $sram_clock_levels} {incr level} {
            set driver [[[$ancestor findITerm A] getNet] getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} {
                break
            }
            set ancestor [$driver getInst]
            set tap [[$ancestor findITerm X] getNet]
            if {[llength [$tap getITerms]] - 1 >= $cts_max_fanout} {
                continue
            }
            set taps [lrange [concat [list $tap] $taps] 0 1]
            hang_read_clock $block $buffer $delay $tap [lindex $sram_clock_drivers 0] [lindex $sram_clock_delays 0]
            if {[get_property [get_pins "$macro/B_CLK"] arrival_max_rise] <= $target} {
                break
            }
        }

        # Try the ancestor above the first early one as well
        set driver [[[$ancestor findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $cts_buffers} {
            set tap [[[$driver getInst] findITerm X] getNet]
            if {[llength [$tap getITerms]] - 1 < $cts_max_fanout} {
                lappend taps $tap
            }
        }

        # Keep the setting nearest the target
        # Every setting has a delay cell, even where the estimate needs none,
        # so that the ECO stage's trim on the routed wires can delay the read
        # clock as well as hasten it. Without one, a read clock hung 712 um
        # from its tap came out 0.27 ns earlier on its routed wire than on
        # the estimate, and resizing its driver could not bring it back.
        set best ""
        foreach tap $taps {
            foreach delay_choice $sram_clock_delays {
                foreach driver $sram_clock_drivers {
                    hang_read_clock $block $buffer $delay $tap $driver $delay_choice
                    set arrival [get_property [get_pins "$macro/B_CLK"] arrival_max_rise]
                    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
                        set best [list $tap $driver $delay_choice]
                        set best_arrival $arrival
                    }
                }
            }
        }
        hang_read_clock $block $buffer $delay {*}$best
        lassign $best tap driver delay_choice
        set arrival [get_property [get_pins "$macro/B_CLK"] arrival_max_rise]
        puts [format "cts: %s read clock from %s through %s and %s, B_CLK at %.3f ns, %.3f ns before the registers' mean" \
            $macro [[[$tap getFirstOutput] getInst] getName] $delay_choice $driver $arrival [expr {$mean - $arrival}]]
        if {$mean - $arrival < $sram_clock_lead_least || $mean - $arrival > $sram_clock_lead_most} {
            incr off
        }
        incr index
    }
    if {$off > 0} {
        error "cts: $off SRAM read clocks lead the registers' mean by less than $sram_clock_lead_least or more than $sram_clock_lead_most ns"
    }

    # Bring each bank's capture registers just past the registers' mean
    # Their leaves lie in the ungated tree, early against a mean that the
    # gated branches pull late, and each picosecond before the read clock's
    # target comes off the SRAM read. The capture pins of a leaf net whose
    # earliest one is early get a buffer of their own, the one of
    # capture_clock_drivers that brings that pin nearest the aim.
    estimate_parasitics -placement
    set index 0
    foreach capture [get_cells -filter "ref_name == $scan_cell" u_line_buffer.g_bank*.capture*] {
        set iterm [[$block findInst [get_full_name $capture]] findITerm CLK]
        dict lappend capture_pins [[$iterm getNet] getName] $iterm
    }
    dict for {leaf pins} $capture_pins {
        set names [lmap iterm $pins {string cat [[$iterm getInst] getName] /CLK}]
        set before [tcl::mathfunc::min {*}[lmap name $names {get_property [get_pins $name] arrival_max_rise}]]
        set aim [expr {$mean + $capture_clock_offset}]
        if {$before >= $aim - $capture_clock_tolerance} {
            continue
        }
        set net [odb::dbNet_create $block capture_clock_$index]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $buffer_master capture_clock_buffer_$index]
        [$buffer findITerm A] connect [$block findNet $leaf]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            incr x [expr {$inst_x / [llength $pins]}]
            incr y [expr {$inst_y / [llength $pins]}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set best ""
        foreach driver $capture_clock_drivers {
            $buffer swapMaster [[ord::get_db] findMaster $driver]
            estimate_parasitics -placement
            set after [tcl::mathfunc::min {*}[lmap name $names {get_property [get_pins $name] arrival_max_rise}]]
            if {$best eq "" || abs($after - $aim) < abs($best_after - $aim)} {
                set best $driver
                set best_after $after
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        puts [format "cts: %d capture registers of %s through %s, earliest from %.3f to %.3f ns" \
            [llength $pins] $leaf $best $before $best_after]
        incr index
    }
    global_connect
    detailed_placement
}

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold behind the tree
repair_timing -setup -setup_margin $setup_margin
set kept [get_cells [hold_crowded_buffers $delay_cell_loads]]
set_dont_touch $kept
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $kept
split_crowded_delay_cells $delay_cells $delay_cell_loads
check_delay_cell_loads $delay_cells $delay_cell_loads cts
detailed_placement
check_placement

report_tns
report_wns
report_worst_slack -min
write_db $::env(STAGE_ODB)
