# Slew on the memory-test port nets

source flow/settings.tcl
set most $::env(PORT_SLEW_MOST)
set netlist $::env(PORT_SLEW_NETLIST)
set spef $::env(PORT_SLEW_SPEF)
set sdc $::env(SDC_MBIST)

# Stop on a missing input
foreach file [list $netlist $spef $sdc $::env(CELL_LIB_SLOW) $::env(SRAM_LIB_SLOW)] {
    if {![file readable $file]} {
        error "port_slew: cannot read $file"
    }
}

# Load the final netlist at the slow corner in memory test
puts "port_slew: $netlist with [file tail $spef] in [file tail $sdc]"
define_corners slow
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_verilog $netlist
link_design $::env(TOP)
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# List the drivers that the parasitics leave out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "port_slew: no annotation summary in the parasitics report"
}
set unannotated [dict create]
foreach line [lrange [split $report \n] 1 end] {
    if {[regexp {^Found} $line]} {
        break
    }
    dict set unannotated [string trim $line] 1
}
if {[dict size $unannotated] != $count} {
    error "port_slew: the report counts $count unannotated drivers and lists [dict size $unannotated]"
}

# Pins on the paths from one set of pins to another
proc pins_between {from to} {
    set reached [dict create]
    foreach pin [get_fanout -from $from -flat] {
        dict set reached [get_full_name $pin] 1
    }
    set pins {}
    foreach pin [get_fanin -to $to -flat] {
        if {[dict exists $reached [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Find the port paths
# mbist_en stands at 1 by case analysis, so the paths start at the other
# test inputs. The read side's port paths run from the test capture
# register, which mbist_sel loads from the banks' capture registers.
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
set test_inputs [get_ports {mbist_a_* mbist_b_* mbist_sel[*]}]
set test_capture [get_cells u_line_buffer.mbist_capture*]
set capture_data [get_pins -of_objects $test_capture -filter "lib_pin_name == D"]
set capture_outputs [get_pins -of_objects $test_capture -filter "direction == output"]
if {[llength $macros] != 8 || [llength $test_inputs] == 0 || [llength $capture_data] != 32 || [llength $capture_outputs] == 0} {
    error "port_slew: found [llength $macros] macros, [llength $test_inputs] test inputs and [llength $capture_data] test capture flip-flops"
}
set groups [list \
    "test inputs to the macros" [pins_between $test_inputs $macro_pins] \
    "mbist_sel to the test capture register" [pins_between [get_ports {mbist_sel[*]}] $capture_data] \
    "test capture register to mbist_dout" [pins_between $capture_outputs [get_ports {mbist_dout[*]}]]]

# Take each net's worst slew over its pins
set worst [dict create]
set driver [dict create]
foreach {group pins} $groups {
    set nets [dict create]
    foreach pin $pins {
        if {[string first / [get_full_name $pin]] < 0} {
            set net [get_nets -quiet [get_full_name $pin]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq ""} {
            error "port_slew: [get_full_name $pin] has no net"
        }
        set name [get_full_name $net]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "port_slew: no slew at [get_full_name $pin]"
        }
        dict set nets $name 1
        if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
            dict set worst $name $slew
        }
    }
    puts "port_slew: [dict size $nets] nets $group"
}

# Stop on a net that the parasitics leave out
dict for {name slew} $worst {
    set net [get_nets $name]
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$source eq ""} {
        set source [get_ports -quiet $name]
        dict set driver $name "port [get_full_name $source]"
    } else {
        dict set driver $name "[get_property [get_cells -of_objects $source] ref_name] [get_full_name $source]"
    }
    if {[dict exists $unannotated [get_full_name $source]]} {
        error "port_slew: net $name has no parasitics"
    }
}

# Report the nets over the limit
set over [lsort -stride 2 -index 1 -real -decreasing [dict filter $worst script {name slew} {expr {$slew > $most}}]]
set count [expr {[llength $over] / 2}]
set highest [tcl::mathfunc::max {*}[dict values $worst]]
puts [format "port_slew: %d of %d nets over %.2f ns, worst %.3f ns" $count [dict size $worst] $most $highest]
foreach {name slew} [lrange $over 0 19] {
    puts [format "port_slew:   %.3f ns  %-28s %s" $slew $name [dict get $driver $name]]
}
if {$count > 0} {
    puts "port_slew: FAIL"
    exit 1
}
puts "port_slew: PASS"
