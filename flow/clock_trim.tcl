# SRAM read clocks and capture clocks trimmed on extracted wires

# Mean arrival at the registers' clock pins, macros left out
proc register_clock_mean {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "direction == input"] {
        if {[get_property $pin is_clock] && [get_property [get_cells -of_objects $pin] ref_name] ne $::macro_master} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Swap a cell among masters and keep the one whose arrival comes nearest an aim
# The arrival is that of the given pins, the earliest of them. A master
# whose slew at those pins passes the limit is taken only if every master
# does, and then the one of least slew.
proc trim_cell {cell masters pins aim slew_limit} {
    set best ""
    set sharpest ""
    foreach master $masters {
        replace_cell $cell $master
        set arrival [tcl::mathfunc::min {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] slew_max}]]
        if {$sharpest eq "" || $slew < $sharpest_slew} {
            set sharpest $master
            set sharpest_slew $slew
            set sharpest_arrival $arrival
        }
        if {$slew > $slew_limit} {
            continue
        }
        if {$best eq "" || abs($arrival - $aim) < abs($best_arrival - $aim)} {
            set best $master
            set best_arrival $arrival
            set best_slew $slew
        }
    }
    if {$best eq ""} {
        set best $sharpest
        set best_arrival $sharpest_arrival
        set best_slew $sharpest_slew
    }
    replace_cell $cell $best
    return [list $best $best_arrival $best_slew]
}

# Find the tap of the trunk above a cell of the clock tree
proc tap_of {inst} {
    while {![string match clock_tap_* [$inst getName]]} {
        set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
    }
    return [$inst getName]
}

# Registers' clock pins below each tap, the capture registers left out
# The capture registers stand at a planned offset past the mean.
proc tap_registers {} {
    set block [ord::get_db_block]
    set pins [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock] || [regexp {g_bank\\?\[\d+\\?\]\.capture} $name]} {
            continue
        }
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set tap [tap_of [$driver getInst]]
        if {$tap ne ""} {
            dict lappend pins $tap [get_full_name $pin]
        }
    }
    return $pins
}

# Mean arrival of a list of pins
proc pins_mean {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]] / [llength $pins]}
}

# Size each tap to bring its registers' mean arrival nearest the aim
# The columns differ in register count, gates and wire, and so in the delay
# below their taps. The aim is the mean over all these registers. A size
# whose slew at the tap's loads passes the limit is not taken.
proc trim_taps {stage masters slew_limit} {
    set block [ord::get_db_block]
    set by_tap [tap_registers]
    set all [concat {*}[dict values $by_tap]]
    set aim [pins_mean $all]
    dict for {tap pins} $by_tap {
        set cell [$block findInst $tap]
        set loads [lmap iterm [[[$cell findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
        set before [pins_mean $pins]
        set best ""
        foreach master $masters {
            replace_cell $tap $master
            if {$stage eq "cts"} {
                estimate_parasitics -placement
            }
            set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property [get_pins $pin] slew_max}]]
            set mean [pins_mean $pins]
            if {$slew <= $slew_limit && ($best eq "" || abs($mean - $aim) < abs($best_mean - $aim))} {
                set best $master
                set best_mean $mean
            }
        }
        if {$best eq ""} {
            set best [lindex $masters 0]
        }
        replace_cell $tap $best
        if {$stage eq "cts"} {
            estimate_parasitics -placement
        }
        set best_mean [pins_mean $pins]
        puts [format "%s: %s of %d registers as %s, mean arrival from %.3f to %.3f ns against %.3f ns" \
            $stage $tap [llength $pins] $best $before $best_mean $aim]

        # Delay a tap that stays early at its smallest legal size
        # Its column's tree came out shallower than the others'. A buffer in
        # front of the tap, on the hub's wire, adds one level there alone.
        if {$stage eq "cts" && $best_mean < $aim - $::clock_tap_tolerance} {
            set input [$cell findITerm A]
            set hub_net [$input getNet]
            set net [odb::dbNet_create $block ${tap}_delay_net]
            $net setSigType CLOCK
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_tap_delays 0]] ${tap}_delay]
            [$delay findITerm A] connect $hub_net
            [$delay findITerm X] connect $net
            $input disconnect
            $input connect $net
            $delay setLocation {*}[$cell getLocation]
            $delay setPlacementStatus PLACED
            set chosen ""
            foreach master $::clock_tap_delays {
                replace_cell ${tap}_delay $master
                estimate_parasitics -placement
                set mean [pins_mean $pins]
                if {$chosen eq "" || abs($mean - $aim) < abs($chosen_mean - $aim)} {
                    set chosen $master
                    set chosen_mean $mean
                }
            }
            replace_cell ${tap}_delay $chosen
            estimate_parasitics -placement
            puts [format "%s: %s behind a %s, mean arrival %.3f ns against %.3f ns" \
                $stage $tap $chosen [pins_mean $pins] $aim]
        }
    }
}

# Trim the read clocks' drivers and delay cells, then the capture buffers
# The clock tree stage set them on placement estimates, which the routed
# wires moved by up to 0.1 ns a bank (run r39). Only cell sizes change
# here, so the taps and the tree stay as they are, and each cell is timed
# on the extracted wires that it has.
proc trim_clock_arrivals {stage} {
    set block [ord::get_db_block]
    set mean [register_clock_mean]
    set target [expr {$mean - $::sram_clock_lead}]
    puts [format "%s: mean register clock arrival %.3f ns, SRAM read clock target %.3f ns" $stage $mean $target]
    set reads [dict create]
    set over 0
    foreach buffer [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[string match sram_read_clock_buffer_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
        set cell [$block findInst $buffer]
        set pins [lmap iterm [[[$cell findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
        set delay [$block findInst [string map {_buffer_ _delay_} $buffer]]
        if {$delay ne "NULL"} {
            trim_cell $delay $::sram_clock_delays $pins $target $::clock_slew_limit
        }
        lassign [trim_cell $cell $::sram_clock_drivers $pins $target $::clock_slew_limit] driver arrival slew
        puts [format "%s: %s as %s, read clock at %.3f ns, %.3f ns before the registers' mean, slew %.3f ns" \
            $stage $buffer $driver $arrival [expr {$mean - $arrival}] $slew]
        if {$slew > $::clock_slew_limit} {
            incr over
        }
        regexp {g_bank\\?\[(\d+)\\?\]} [lindex $pins 0] -> bank
        dict set reads $bank $arrival
    }
    set aim [expr {$mean + $::capture_clock_offset}]
    foreach buffer [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[string match capture_clock_buffer_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
        set cell [$block findInst $buffer]
        set pins [lmap iterm [[[$cell findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/CLK" : [continue]}}]
        lassign [trim_cell $cell $::capture_clock_drivers $pins $aim $::clock_slew_limit] driver arrival slew
        puts [format "%s: %s as %s, earliest capture clock at %.3f ns against %.3f ns, slew %.3f ns" \
            $stage $buffer $driver $arrival $aim $slew]
        if {$slew > $::clock_slew_limit} {
            incr over
        }
    }

    # Check each bank's read clock against sign-off's allowance
    # The read clock may lead the mean by up to sram_clock_lead_limit. The
    # read itself is judged by the stage's final slack at 120 MHz, on the
    # slow corner's scaled wires, against FINAL_SETUP_LEAST.
    set off 0
    dict for {bank read} $reads {
        set captures [get_pins "u_line_buffer.g_bank\\\[$bank\\\].capture*/CLK"]
        set capture [tcl::mathfunc::min {*}[lmap pin $captures {get_property $pin arrival_max_rise}]]
        set lead [expr {$mean - $read}]
        puts [format "%s: bank %s read clock %.3f ns, %.3f ns before the mean, earliest capture %.3f ns, %.3f ns after it" \
            $stage $bank $read $lead $capture [expr {$capture - $read}]]
        if {$lead > $::sram_clock_lead_limit} {
            incr off
        }
    }
    if {$off > 0} {
        error "$stage: $off banks' read clocks lead the mean by more than $::sram_clock_lead_limit ns"
    }
    if {$over > 0} {
        error "$stage: $over trimmed clock cells give a slew over $::clock_slew_limit ns at their pins"
    }
}
