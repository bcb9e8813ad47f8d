# Libraries and settings for every layout stage

source flow/settings.tcl

# Read both timing corners
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)

# Read the design
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
}

# Give every cut the resistance that the technology LEF states
# The platform's layer settings give Via1 to TopVia2 a tenth of it, which
# the sign-off extraction does not take. A cut whose LEF figure is commented
# out keeps the database's.
proc set_cut_resistance_from_lef {} {
    set lef [open $::env(TECH_LEF)]
    set layer ""
    set stated [dict create]
    foreach line [split [read $lef] \n] {
        regsub {#.*} $line "" line
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([-+0-9.eE]+)\s*;} $line -> ohms]} {
            dict set stated $layer $ohms
        }
    }
    close $lef

    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} {
            continue
        }
        set name [$layer getName]
        if {![dict exists $stated $name]} {
            puts "load: $name keeps [$layer getResistance] ohm, the LEF states none"
            continue
        }
        set ohms [dict get $stated $name]
        set_layer_rc -via $name -resistance [sta::resistance_sta_ui $ohms]
        if {abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
            error "load: $name holds [$layer getResistance] ohm, not the LEF's $ohms ohm"
        }
        puts "load: $name at the LEF's $ohms ohm"
    }
}

# Set wire parasitics and cells the steps may not use
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_cut_resistance_from_lef
set_dont_use $dont_use_cells
