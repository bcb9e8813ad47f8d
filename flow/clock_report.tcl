# Clock skew and insertion delay of the final layout

set input_db $::env(FINAL_ODB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Report each clock at each corner
foreach corner {slow fast} {
    puts "clock_report: corner $corner"
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -setup -corner $corner -digits 3
    report_clock_skew -hold -corner $corner -digits 3
}

# Report each SRAM's read clock against its capture registers
# The slow corner's arrivals. The read needs the capture clock 0.36 ns after
# the macro's, and sign-off holds the macro within 0.5 ns of the mean.
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
set mean [expr {$total / $count}]
puts [format "clock_report: mean register arrival %.3f ns at the slow corner over %d registers" $mean $count]
puts "clock_report: bank  read clock  lead on mean  capture earliest  capture mean  capture less read clock"
foreach bank {0 1 2 3 4 5 6 7} {
    set read [get_property [get_pins "u_line_buffer.g_bank\\\[$bank\\\].u_sram.u_macro/B_CLK"] arrival_max_rise]
    set captures [lmap pin [get_pins "u_line_buffer.g_bank\\\[$bank\\\].capture*/CLK"] {get_property $pin arrival_max_rise}]
    set earliest [tcl::mathfunc::min {*}$captures]
    set average [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$captures]] / [llength $captures]}]
    puts [format "clock_report: %4d  %10.3f  %12.3f  %16.3f  %12.3f  %22.3f" \
        $bank $read [expr {$mean - $read}] $earliest $average [expr {$earliest - $read}]]
}
