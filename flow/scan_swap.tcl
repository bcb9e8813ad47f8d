# Scan swap stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set scan_master [$db findMaster $scan_cell]
set tie_master [$db findMaster $scan_tie_cell]
set inverter_master [$db findMaster sg13g2_inv_1]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: port scan_en has no net"
}

# Make a tie-high net for reset pins that have none
proc tie_high {block master name} {
    set net [odb::dbNet_create $block $name]
    set tie [odb::dbInst_create $block $master ${name}_cell]
    [$tie findITerm L_HI] connect $net
    return $net
}

# Swap every flip-flop for the scan flip-flop
# The netlist has synchronous resets only, so every RESET_B is tied high.
set swapped 0
set ties 0
foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    if {[$master getName] eq $scan_cell} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    foreach pin {D CLK Q} {
        if {![dict exists $nets $pin]} {
            error "scan swap: $name ([$master getName]) has no net on $pin"
        }
    }
    foreach pin {RESET_B SET_B} {
        if {![dict exists $nets $pin]} {
            continue
        }
        set driver [[dict get $nets $pin] getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "L_HI"} {
            error "scan swap: $name has $pin on [[dict get $nets $pin] getName], which is not tied high"
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK Q} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    if {[dict exists $nets RESET_B]} {
        [$scan findITerm RESET_B] connect [dict get $nets RESET_B]
    } else {
        [$scan findITerm RESET_B] connect [tie_high $block $tie_master scan_tie_[incr ties]]
    }
    [$scan findITerm SCE] connect $scan_enable

    # Drive an inverted output from Q
    if {[dict exists $nets Q_N]} {
        set inverter [odb::dbInst_create $block $inverter_master ${name}_q_n]
        [$inverter findITerm A] connect [dict get $nets Q]
        [$inverter findITerm Y] connect [dict get $nets Q_N]
    }
    incr swapped
}
puts "scan swap: $swapped flip-flops swapped to $scan_cell, $ties reset ties added"

# Put every clock gate's test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
puts "scan swap: $gates clock gate test enables moved to scan_en"

global_connect
write_db $::env(STAGE_ODB)
