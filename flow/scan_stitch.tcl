# Scan stitch stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# Sort the scan flip-flops by clock
set chain_clocks [concat [lrepeat [expr {int($scan_core_chains)}] core_clk] [lrepeat [expr {int($scan_gyro_chains)}] gyro_clk]]
set clock_of [dict create]
foreach clock [lsort -unique $chain_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] ne $scan_cell} {
            continue
        }
        if {[dict exists $clock_of $inst]} {
            error "scan stitch: [$inst getName] is clocked by [dict get $clock_of $inst] and $clock"
        }
        dict set clock_of $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_cell && ![dict exists $clock_of $inst]} {
        error "scan stitch: [$inst getName] is on no chain clock"
    }
}

# Find the first stages of synchronizers
# A flip-flop whose D comes, through buffers and inverters alone, from an
# input port or from a flip-flop on another clock starts a synchronizer.
proc starts_synchronizer {inst} {
    global clock_of
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return 1
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[dict exists $clock_of $source]} {
            return [expr {[dict get $clock_of $source] ne [dict get $clock_of $inst]}]
        }
        set inputs [lmap iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {set iterm} else continue
        }]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Order a chain up its west half and down its east half
# Bands of scan_band_height are walked alternately west and east, so that the
# chain starts and ends at the south, near the scan pins.
proc serpentine {insts direction} {
    global scan_band_height dbu
    set band [expr {round($scan_band_height * $dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        if {$direction eq "down"} {
            set row [expr {-$row}]
        }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
proc order_chain {insts} {
    set by_x [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $insts]
    set half [expr {[llength $by_x] / 2}]
    return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] up] [serpentine [lrange $by_x $half end] down]]
}

# Split each clock's flip-flops into chains of equal length by x
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set members [lmap {inst flop_clock} $clock_of {if {$flop_clock eq $clock} {set inst} else continue}]
    set by_x [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $members]
    set count [llength [lsearch -all $chain_clocks $clock]]
    set total [llength $by_x]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend chains [list $clock [order_chain [lrange $by_x $first $last]]]
    }
}

# End no chain on a synchronizer's first stage
set stitched {}
foreach chain $chains {
    lassign $chain clock insts
    if {[starts_synchronizer [lindex $insts end]]} {
        for {set k [expr {[llength $insts] - 2}]} {$k >= 0} {incr k -1} {
            if {![starts_synchronizer [lindex $insts $k]]} {
                set insts [concat [lreplace $insts $k $k] [list [lindex $insts $k]]]
                break
            }
        }
    }
    lappend stitched [list $clock $insts]
}

# Take the constant off a scan output and return the net to drive
# The netlist ties each scan_out low, through buffers or straight from a tie
# cell. The buffers go, and so does each tie cell once it drives nothing.
proc free_scan_output {block bterm} {
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[llength [$net getITerms]] > 1} {
        $bterm disconnect
        set net [odb::dbNet_create $block [$bterm getName]_stitched]
        $bterm connect $net
        return $net
    }
    set port_net $net
    while {$inst ne ""} {
        if {![string match sg13g2_buf_* $master] && $master ni {sg13g2_tielo sg13g2_tiehi}} {
            error "scan stitch: [$bterm getName] is driven by [$inst getName] ($master), not by a constant"
        }
        set input [expr {[string match sg13g2_buf_* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        if {$net ne $port_net && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        set inst ""
        if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
            set net $input
            set inst [[$net getFirstOutput] getInst]
            set master [[$inst getMaster] getName]
        }
    }
    return $port_net
}

# Stitch the chains from scan_in to scan_out
# scan_out is the AND of scan_en and the last Q, so it is 0 outside shift.
set and_master [$db findMaster $scan_and_cell]
set report [open $::env(STAGE_CHAINS) w]
puts $report "# chain clock length first last"
set index 0
foreach chain $stitched {
    lassign $chain clock insts
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $insts {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set scan_out [free_scan_output $block [$block findBTerm "scan_out\[$index\]"]]
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $previous
    [$gate findITerm X] connect $scan_out
    $gate setLocation {*}[[lindex $insts end] getLocation]
    $gate setPlacementStatus PLACED

    set length [llength $insts]
    puts $report "$index $clock $length [[lindex $insts 0] getName] [[lindex $insts end] getName]"
    puts "scan stitch: chain $index on $clock, $length flip-flops"
    dict lappend lengths $clock $length
    incr index
}
close $report

# Check the chain lengths within each clock
dict for {clock counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    if {$longest > (1.0 + $scan_length_tolerance) * $shortest} {
        error "scan stitch: chains on $clock run from $shortest to $longest flip-flops"
    }
}

# Legalize, so that the rails reach every cell
detailed_placement
global_connect
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
