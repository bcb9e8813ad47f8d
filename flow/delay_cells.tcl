# Delay cells of hold repair

# Keep buffers of many loads out of hold repair
# Repair may swap such a buffer for a delay cell, which is slow to charge a
# long wire, so each delay cell must serve a few loads near it.
proc hold_crowded_buffers {limit} {
    set kept {}
    foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*"] {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]] > $limit} {
            lappend kept [get_full_name $inst]
        }
    }
    return $kept
}

# Split the loads of a crowded delay cell over copies of it
# Hold repair can put one delay cell in front of more loads than the
# limit. Each copy takes the same input and up to the limit of the loads,
# which keeps the delay on every load.
proc split_crowded_delay_cells {pattern limit} {
    set block [ord::get_db_block]
    set copies 0
    foreach inst [get_cells -quiet -filter "ref_name =~ $pattern"] {
        set name [get_full_name $inst]
        set cell [$block findInst $name]
        set master [$cell getMaster]
        set input_net [[$cell findITerm A] getNet]
        set loads {}
        foreach iterm [[[$cell findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [$cell getLocation] x y
        set part 0
        for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
            incr part
            set copy [odb::dbInst_create $block $master ${name}_part$part]
            set net [odb::dbNet_create $block ${name}_part${part}_net]
            [$copy findITerm A] connect $input_net
            [$copy findITerm X] connect $net
            foreach iterm [lrange $loads $first [expr {$first + $limit - 1}]] {
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    puts "split_crowded_delay_cells: $copies copies of delay cells over $limit loads"
}

# Fail where a delay cell drives more than the limit
proc check_delay_cell_loads {pattern limit stage} {
    set crowded 0
    set count 0
    foreach inst [get_cells -quiet -filter "ref_name =~ $pattern"] {
        incr count
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
        if {$loads > $limit} {
            puts "$stage: [get_full_name $inst] ([get_property $inst ref_name]) drives $loads loads"
            incr crowded
        }
    }
    if {$crowded > 0} {
        error "$stage: $crowded of $count delay cells drive more than $limit loads"
    }
    puts "$stage: each of $count delay cells drives $limit loads or fewer"
}
