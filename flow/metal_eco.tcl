# Metal-only ECO route

source flow/settings.tcl
source flow/route_overflow.tcl
source $::env(ECO_HOOKS)
set started [clock seconds]

# Read the released layout from its DEF, whose net entries the splice
# replaces afterwards
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]

# Create the new nets
set edits [open $::env(ECO_EDIT_LIST)]
set connections {}
foreach line [split [string trimright [read $edits] \n] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} {
                error "metal eco: new net $name exists in the layout"
            }
            odb::dbNet_create $block $name
            set touched($name) new
        }
        connect {
            lappend connections [lrange $fields 1 3]
        }
        default {
            error "metal eco: unreadable edit line '$line'"
        }
    }
}
close $edits

# Reconnect the pins
foreach connection $connections {
    lassign $connection inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        error "metal eco: $inst_name has no signal pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "metal eco: no signal net $net_name, and the edit list does not create it"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {![info exists touched([$old getName])]} {
            set touched([$old getName]) pins
        }
        set lost([$old getName]) 1
        $iterm disconnect
    }
    $iterm connect $net
    if {![info exists touched($net_name)]} {
        set touched($net_name) pins
    }
    puts "metal eco: $inst_name/$pin_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> $net_name"
}

# Check the drivers of every touched net
# A net may lose every load, but a net with loads needs exactly one driver.
foreach name [lsort [array names touched]] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        error "metal eco: net $name has $drivers drivers and $loads loads"
    }
    puts "metal eco: touched net $name, $touched($name), $drivers driver, $loads loads"
}

# Keep the touched nets' wiring
# The router loads it as it is, adds the branches to new pins and cuts the
# stubs to pins that left, so that only those shapes change. A net that
# lost a pin is routed again from nothing where its wiring stays below
# Metal5, because a stub left on the pin can shut the pin's new net out of
# every access point (DRT-0073). A net left with no load, such as a spare
# flip-flop's own branch below its clock gate, loses its wiring whatever
# layers it reaches.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name [lsort [array names lost]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbWire_destroy $wire
        puts "metal eco: touched net $name has no load left and loses its wiring"
        continue
    }
    set high 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] >= 5} {
            set high 1
        }
    }
    if {$high} {
        puts "metal eco: touched net $name keeps its wiring, which reaches Metal5"
    } else {
        odb::dbWire_destroy $wire
        puts "metal eco: touched net $name lost a pin and is routed again"
    }
}

# Hold every other net as special wiring
# The router moves neighbours of a new route even where they are sound.
# Special wiring is fixed for it, so each held net gets its shapes as
# special wires of its own, and only the touched nets stay to be routed.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists touched([$net getName])]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set outline [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$outline xMin]}] \
                    [expr {[$shape yMin] - [$outline yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal eco: $held nets held as $boxes special shapes, [array size touched] touched nets to route"

# Route the touched nets globally, and stop on any edge over its capacity
# New wiring keeps to the signal layers, Metal2 to Metal5, so that the top
# metals stay exactly as released. A patch net that crosses the south row of
# SRAMs goes through the 20 um channel between banks 1 and 3, whose Metal2
# and Metal3 tracks the held wiring fills, and its jog there needs Metal4 or
# Metal5. The range is set on the touched nets alone.
set eco_layers Metal2-Metal5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
eco_net_layers [lmap name [array names touched] {get_nets $name}] $eco_layers
utl::teeStringBegin
global_route -verbose -congestion_report_file $::env(ECO_CONGESTION)
set overflow [route_overflow [utl::teeStringEnd] "metal eco: the global route"]
puts "metal eco: global route overflow $overflow tracks"
if {$overflow > 0} {
    error "metal eco: $overflow tracks over capacity, listed in $::env(ECO_CONGESTION)"
}

# Route in detail, with antenna cures by metal alone
eco_detailed_route $::env(ECO_DRC) $min_routing_layer $max_routing_layer
set antennas [check_antennas]
puts "metal eco: $antennas antenna violations after the route"

# Write the touched nets' wiring
# The held nets go back to plain nets without wiring first, because some
# of their shapes (a 5 nm patch) cannot be written as special paths, and the
# splice takes only the touched nets from this DEF.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
}
write_def $::env(ECO_ROUTED_DEF)
set list [open $::env(ECO_TOUCHED) w]
foreach name [lsort [array names touched]] {
    puts $list $name
}
close $list
puts "metal eco: routed in [expr {[clock seconds] - $started}] s"
