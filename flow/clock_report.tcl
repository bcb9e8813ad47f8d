# Clock tree of the final layout at one corner

source flow/settings.tcl
set corner $::env(CLOCK_CORNER)
set spef $::env(CLOCK_SPEF)
set sdc $::env(SDC_FUNC)
source flow/load_corner.tcl
set block [ord::get_db_block]
puts "clock_report: corner $corner on [file tail $spef]"

# Report each clock's latency and skew as the timer sees them
report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# Count the cells between the clock pin and a register
proc levels_above {iterm} {
    set count 0
    set net [$iterm getNet]
    while {[$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock_report: [[$iterm getInst] getName] has an undriven clock net [$net getName]"
        }
        incr count
        set inst [$driver getInst]
        set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock_report: no clock input on [$inst getName]"
        }
        set net [$input getNet]
    }
    return $count
}

# Sort the core registers into the capture registers and the rest
set capture {}
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[get_property [get_cells $name] ref_name] eq $macro_master} {
        continue
    }
    if {[regexp {g_bank\\?\[\d+\\?\]\.capture} $name]} {
        lappend capture $pin
    } else {
        lappend registers $pin
    }
}
if {[llength $registers] == 0 || [llength $capture] == 0} {
    error "clock_report: no core_clk registers found"
}

# Measure arrival, skew and levels of the registers
set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set deepest 0
foreach pin [concat $registers $capture] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
    set deepest [expr {max($deepest, [levels_above $iterm])}]
}
puts [format "clock_report: core_clk registers %d, arrival least %.3f mean %.3f largest %.3f ns, skew %.3f ns, at most %d levels" \
    [llength $registers] $earliest $mean $latest [expr {$latest - $earliest}] $deepest]
set gyro [lmap pin [all_registers -clock gyro_clk -clock_pins] {get_property $pin arrival_max_rise}]
puts [format "clock_report: gyro_clk registers %d, arrival least %.3f mean %.3f largest %.3f ns" \
    [llength $gyro] [tcl::mathfunc::min {*}$gyro] [expr {[tcl::mathop::+ {*}$gyro] / [llength $gyro]}] \
    [tcl::mathfunc::max {*}$gyro]]

# Report each SRAM's read clock against the mean and its capture registers
puts "clock_report: bank  read clock  lead on mean  capture earliest  capture less read clock"
set misses {}
foreach bank {0 1 2 3 4 5 6 7} {
    set read [get_property [get_pins "u_line_buffer.g_bank\\\[$bank\\\].u_sram.u_macro/B_CLK"] arrival_max_rise]
    set first [tcl::mathfunc::min {*}[lmap pin [get_pins "u_line_buffer.g_bank\\\[$bank\\\].capture*/CLK"] {
        get_property $pin arrival_max_rise}]]
    set lead [expr {$mean - $read}]
    set offset [expr {$first - $read}]
    puts [format "clock_report: %4d  %10.3f  %12.3f  %16.3f  %22.3f" $bank $read $lead $first $offset]
    if {$lead < [dict get $clock_report_lead $corner least] || $lead > [dict get $clock_report_lead $corner most]} {
        lappend misses [format "bank %d read clock leads the mean by %.3f ns" $bank $lead]
    }
    if {$offset < [dict get $clock_report_capture $corner least] || $offset > [dict get $clock_report_capture $corner most]} {
        lappend misses [format "bank %d capture registers come %.3f ns after its read clock" $bank $offset]
    }
}

# Hold the tree to its targets at the slow corner
if {$corner eq "slow"} {
    if {$mean > $clock_report_mean_most} {
        lappend misses [format "mean arrival %.3f ns over %.3f ns" $mean $clock_report_mean_most]
    }
    if {$latest - $earliest > $clock_report_skew_most} {
        lappend misses [format "skew %.3f ns over %.3f ns" [expr {$latest - $earliest}] $clock_report_skew_most]
    }
    if {$deepest > $clock_report_levels_most} {
        lappend misses "a register $deepest levels below the pin, over $clock_report_levels_most"
    }
}
foreach miss $misses {
    puts "clock_report: FAIL $miss"
}
if {[llength $misses] > 0} {
    error "clock_report: [llength $misses] targets missed at the $corner corner"
}
puts "clock_report: every target met at the $corner corner"
