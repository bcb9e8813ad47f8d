# Static timing of sample ports, to check the timing models against

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set slew $::env(CHECK_SLEW)
set load $::env(CHECK_LOAD)
set output [open $::env(CHECK_OUTPUT) w]
puts "model_check: $mode mode at the $corner corner"

# Read the routed block, one corner, its parasitics and the hand-off constraints
# The constraints' derates stay set in every step below, because the models
# hold them in every arc.
read_db $::env(FINAL_ODB)
read_liberty $::env(CELL_LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB_[string toupper $corner])
read_sdc $views/${top}_$mode.sdc
read_spef $::env(VIEW_SPEF)

# Time every port from its pin
# The arcs of a model count from the block's pins, with the clock's edge at
# its port and no uncertainty. Every input gets the same transition and
# every output the same load, at which the script that compares looks the
# model's tables up.
set_clock_uncertainty 0 [all_clocks]
set_input_transition $slew [all_inputs]
set_load -pin_load $load [all_outputs]
puts $output "# mode $mode corner $corner slew $slew load $load spef [file tail $::env(VIEW_SPEF)]"

# Record one figure: kind port clock transition value
proc record {kind port clock rf value} {
    puts $::output [format "%s %s %s %s %.5f" $kind $port $clock $rf $value]
}

# Record each clock's insertion delay at its flip-flops and macros
# The mean is taken midway between early and late, as the port budgets take
# it.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM)"] -filter "is_register_clock"]
set macro_names [lmap pin $macro_pins {get_full_name $pin}]
foreach clock {core_clk gyro_clk} {
    set flops {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {[get_full_name $pin] in $macro_names} {
            continue
        }
        lappend flops [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    set earliest [tcl::mathfunc::min {*}[lmap pair $flops {lindex $pair 0}]]
    set latest [tcl::mathfunc::max {*}[lmap pair $flops {lindex $pair 1}]]
    set sum [tcl::mathop::+ {*}[lmap pair $flops {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]]
    record flop_least - $clock rise $earliest
    record flop_mean - $clock rise [expr {$sum / [llength $flops]}]
    record flop_largest - $clock rise $latest
    set macros {}
    foreach pin $macro_pins {
        if {[get_name [get_property $pin clocks]] eq $clock} {
            lappend macros [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $macros] > 0} {
        record macro_least - $clock rise [tcl::mathfunc::min {*}$macros]
        record macro_largest - $clock rise [tcl::mathfunc::max {*}$macros]
    }
    puts "model_check: $clock reaches [llength $flops] flip-flops and [expr {[llength $macros] / 2}] macro clock pins"
}

# Remove a port's delays on every clock
# Removing a delay that is not set only warns, so the warning is dropped.
suppress_message STA 3442
proc unset_port_delays {port} {
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock $port
        unset_output_delay -clock $clock $port
    }
}

# Time the sample inputs against each clock
# Outputs lose their delays, so that only register checks end these paths.
# The raw resets are bounded by a maximum delay to their synchronizers,
# which a model leaves out, so their setup is timed as a plain input here.
# Their hold stays cut, as in the model.
foreach port [all_outputs] {
    unset_port_delays $port
}
set inputs [split $::env(CHECK_INPUTS)]
foreach name $inputs {
    set port [get_ports $name]
    if {[string match *_rst_n $name]} {
        unset_path_exceptions -setup -from $port
    }
    foreach clock {core_clk gyro_clk} {
        set period [get_property [get_clocks $clock] period]
        unset_port_delays $port
        set_input_delay 0 -clock $clock $port
        foreach rf {rise fall} {
            set setup [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay max]
            if {[llength $setup] > 0 && [get_property $setup slack] < 1e20} {
                record setup $name $clock $rf [expr {$period - [get_property $setup slack]}]
            }
            set hold [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay min]
            if {[llength $hold] > 0 && [get_property $hold slack] < 1e20} {
                record hold $name $clock $rf [expr {-[get_property $hold slack]}]
            }
        }
    }
    unset_port_delays $port
}

# Time the sample outputs from each clock
# Inputs lose their delays, so that only registers start these paths.
foreach port [all_inputs] {
    unset_port_delays $port
}
set outputs [split $::env(CHECK_OUTPUTS)]
foreach name $outputs {
    set port [get_ports $name]
    foreach clock {core_clk gyro_clk} {
        set period [get_property [get_clocks $clock] period]
        unset_port_delays $port
        set_output_delay 0 -clock $clock $port
        foreach rf {rise fall} {
            set late [find_timing_paths -from [get_clocks $clock] -${rf}_to $port -path_delay max]
            if {[llength $late] > 0 && [get_property $late slack] < 1e20} {
                record clock_late $name $clock $rf [expr {$period - [get_property $late slack]}]
            }
            set early [find_timing_paths -from [get_clocks $clock] -${rf}_to $port -path_delay min]
            if {[llength $early] > 0 && [get_property $early slack] < 1e20} {
                record clock_early $name $clock $rf [get_property $early slack]
            }
        }
    }
}

# Time the combinational paths from scan_en to the scan outputs
set period [get_property [get_clocks core_clk] period]
unset_port_delays [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
foreach name $outputs {
    set port [get_ports $name]
    unset_port_delays $port
    set_output_delay 0 -clock core_clk $port
    foreach rf {rise fall} {
        set late [find_timing_paths -from [get_ports scan_en] -${rf}_to $port -path_delay max]
        if {[llength $late] > 0 && [get_property $late slack] < 1e20} {
            record combinational $name scan_en $rf [expr {$period - [get_property $late slack]}]
        }
        set early [find_timing_paths -from [get_ports scan_en] -${rf}_to $port -path_delay min]
        if {[llength $early] > 0 && [get_property $early slack] < 1e20} {
            record combinational_early $name scan_en $rf [get_property $early slack]
        }
    }
}
close $output
puts "model_check: wrote $::env(CHECK_OUTPUT)"
