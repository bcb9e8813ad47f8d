# ECO stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
source flow/route_overflow.tcl
source flow/delay_cells.tcl
source flow/clock_trim.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# List the drivers that load more than a limit, in pF, as instance, pin and load
# The ECO scripts share it, and the limit in force returns afterwards.
proc drivers_over_load {limit} {
    set_max_capacitance $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]
    set_max_capacitance $::eco_max_capacitance [current_design]
    set drivers {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)/(\S+)\s+\S+\s+(\S+)\s+-\S+\s+\(VIOLATED\)} $line -> name pin load]} {
            lappend drivers $name $pin $load
        }
    }
    return $drivers
}

# Give each driver over its own load limit the next drive strength
# Each driver is judged against its own Liberty limit (LOAD_LIMITS), with its
# extracted load times eco_load_scale, and against eco_slew_limit at its
# output pin where its setup slack is under eco_slew_slack. Returns the
# count resized.
proc resize_overloaded_drivers {} {
    # Every driven net is read, constant ones too: the timer's limit report
    # leaves out nets that a tie cell holds, such as the inverter trees that
    # repair builds from a tie to many reset pins, and sign-off does not.
    source $::env(LOAD_LIMITS)
    set block [ord::get_db_block]
    set over {}
    set slow 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set key [[$inst getMaster] getName]/[[$driver getMTerm] getName]
        if {![info exists load_limit($key)]} {
            continue
        }
        set load [get_property [get_nets -quiet [$net getName]] capacitance]
        if {$load eq ""} {
            error "eco: no capacitance for net [$net getName]"
        }
        if {$load * $::eco_load_scale > $load_limit($key)} {
            lappend over [$inst getName] [$net getName]
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $::eco_slew_limit && [$net getSigType] ne "CLOCK"
                && [get_property $pin slack_max] < $::eco_slew_slack} {
            lappend over [$inst getName] [$net getName]
            incr slow
        }
    }
    puts "eco: [expr {[llength $over] / 2}] drivers over their limit at $::eco_load_scale times the extracted load\
        or over $::eco_slew_limit ns of slew ($slow)"
    set resized 0
    foreach {name net} $over {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]

        # Buffer a scan flip-flop's output instead
        # Every flip-flop stays the scan cell, so that the chains and the
        # spare cells keep one type, and the larger sizes are not in use.
        if {$master eq $::scan_cell} {
            insert_buffer -buffer_cell $::eco_flop_buffer -net $net
            puts "eco: $name $master, output net $net buffered with $::eco_flop_buffer"
            incr resized
            continue
        }
        if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
            continue
        }
        foreach larger {2 4 8 16} {
            if {$larger > $size && $family$larger ni $::dont_use_cells
                    && [[ord::get_db] findMaster $family$larger] ne "NULL"} {
                replace_cell $inst $family$larger
                puts "eco: $name $master to $family$larger"
                incr resized
                break
            }
        }
    }
    return $resized
}

# Route the touched nets again, and stop on any edge over its capacity
proc route_touched_nets {} {
    detailed_placement
    utl::teeStringBegin
    global_route -end_incremental -verbose -congestion_report_file $::env(STAGE_CONGESTION)
    set overflow [route_overflow [utl::teeStringEnd] "eco: the incremental global route"]
    puts "eco: incremental global route overflow $overflow tracks"
    if {$overflow > 0} {
        error "eco: $overflow tracks over capacity, listed in $::env(STAGE_CONGESTION)"
    }
    detailed_route -output_drc $::env(STAGE_DRC) -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer
    filler_placement $::fill_cells
    global_connect
}

# Apply the ECO scripts to the routed design
# Each script edits cells and connections, and the nets that it touched are
# routed again before the next script starts. A repair takes the wires off
# the nets that it changes, and extraction then sees their pins alone: the
# last hold repair had seen 2 to 9 fF on three buffers of the memory-test
# inputs, each before 0.14 to 0.17 pF of wire, and made them delay cells, one
# of 1.48 ns at the slow corner (run r56).
set scripts $::env(ECO_SCRIPTS)
if {[llength $scripts] > 0} {
    foreach script $scripts {
        puts "eco: $script"
        remove_fillers
        global_route -start_incremental
        source $script
        route_touched_nets
    }

    # Judge the loads again on the new routes
    # The hold cells and their routes move other nets, which can put a driver
    # over its limit after the load repair above. Each round resizes those
    # drivers and routes their nets again.
    for {set round 1} {$round <= $eco_load_rounds} {incr round} {
        extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
        remove_fillers
        global_route -start_incremental
        set resized [resize_overloaded_drivers]
        puts "eco: load round $round on the routed design, $resized drivers resized"
        route_touched_nets
        if {$resized == 0} {
            break
        }
    }
    if {$resized > 0} {
        error "eco: drivers still over their load limit after $eco_load_rounds rounds"
    }
} else {
    puts "eco: no ECO scripts, the filled design is final"
}
check_placement
puts "eco: [check_antennas] antenna violations"

# Drop the capture regions once every cell is placed
# They only steered placement. The rows split at the gaps' mouths leave two
# rows at one height, which the detailed placer's region check cannot map,
# so it would flag every grouped cell. Each one is checked against its
# region here before the regions go.
set block [ord::get_db_block]
set outside 0
set grouped 0
foreach group [$block getGroups] {
    set boxes [[$group getRegion] getBoundaries]
    foreach inst [$group getInsts] {
        incr grouped
        set cell [$inst getBBox]
        set inside 0
        foreach box $boxes {
            if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
                && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            puts "eco: [$inst getName] lies outside its region [[$group getRegion] getName]"
            incr outside
        }
    }
}
if {$outside > 0} {
    error "eco: $outside of $grouped grouped cells outside their regions"
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "eco: $grouped grouped cells inside their regions, regions dropped"

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)

# Extract with the kit's nominal rules, as the hand-off parasitics are
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_SPEF)

# Report timing at both corners with sign-off's RC corners
# The slow corner takes the nominal capacitance times 1.12 and the fast
# corner times 0.88, resistance unscaled.
set spef_base [file rootname $::env(STAGE_SPEF)]
foreach {corner factor} {slow 1.12 fast 0.88} {
    puts [exec python3 scripts/scale_spef.py --factor $factor $::env(STAGE_SPEF) $spef_base.$corner.spef]
    read_spef -corner $corner $spef_base.$corner.spef
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_design_area
