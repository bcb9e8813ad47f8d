# Placed design checks

source flow/settings.tcl
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set sdc $::env(CHECK_SDC)
set faults 0

proc fault {message} {
    global faults
    puts "check: FAIL $message"
    incr faults
}

# Record every object query that matches nothing
# The SDC is sourced rather than read, so that these wrappers see its queries.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unwrapped_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set result [uplevel 1 [list ::unwrapped_COMMAND {*}$args]]
        if {[llength $result] == 0 && "-quiet" ni $args} {
            fault "$::sdc: COMMAND [lindex $args end] matches nothing"
        }
        return $result
    }]
}
source $sdc

# Find unconstrained endpoints, unclocked registers and the rest
# An input, output or endpoint that only a set_max_delay bounds, such as an
# asynchronous reset, counts as constrained when the bound reaches it.
proc bounded {kind name} {
    if {$kind eq "endpoint"} {
        set paths [find_timing_paths -to [::unwrapped_get_pins -quiet $name] -path_delay max]
    } elseif {$kind eq "input"} {
        set paths [find_timing_paths -from [::unwrapped_get_ports -quiet $name] -path_delay max]
    } else {
        set paths [find_timing_paths -to [::unwrapped_get_ports -quiet $name] -path_delay max]
    }
    foreach path $paths {
        if {[$path slack] < 1e20} {
            return 1
        }
    }
    return 0
}
set report [file rootname $::env(INPUT_ODB)].[file rootname [file tail $sdc]].setup
check_setup -verbose > $report
set handle [open $report]
set heading ""
set kind ""
while {[gets $handle line] >= 0} {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
        set kind [switch -regexp -- $heading {
            {unconstrained endpoints} {string cat endpoint}
            {missing set_input_delay} {string cat input}
            {missing set_output_delay} {string cat output}
            default {string cat other}
        }]
        if {$kind eq "other"} {
            fault "$sdc: $heading"
        }
    } elseif {$heading ne "" && [set item [string trim $line]] ne ""} {
        if {$kind eq "other" || ![bounded $kind $item]} {
            fault "$sdc: $kind $item is unconstrained"
        }
    }
}
close $handle

# Check the macros: placed, fixed, on the grid, inside the core, apart
proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {set inst} else continue
}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "macro $name lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name reaches outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
            fault "macro $name overlaps [$other getName]"
        }
    }
    foreach obstruction [$block getObstructions] {
        if {[boxes_overlap $box [$obstruction getBBox]]} {
            fault "macro $name enters the keep-out"
            break
        }
    }
}
puts "check: [llength $macros] macros checked"

# Check every supply pin for a supply net of its kind
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
puts "check: $supply_pins supply pins checked"

# Check the grid reaches every cell
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "power grid $net: $message"
    }
}

if {$faults > 0} {
    puts "check: $faults faults with [file tail $sdc]"
    exit 1
}
puts "check: clean with [file tail $sdc]"
