# Parasitics of the routed block

set output $::env(SPEF_OUTPUT)
puts "extract: parasitics of $::env(FINAL_ODB)"
read_db $::env(FINAL_ODB)

# Read the cut resistances of the technology LEF
set lef [open $::env(TECH_LEF)]
set layer ""
array set stated {}
foreach line [split [read $lef] \n] {
    regsub {#.*} $line "" line
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([-+0-9.eE]+)\s*;} $line -> ohms]} {
        set stated($layer) $ohms
    }
}
close $lef

# Give every cut the resistance that its LEF states
# The flow's layer settings give the vias a tenth of the LEF's figure and the
# rules hold none, so the extraction would take the flow's figure. A cut
# whose LEF figure is commented out keeps the database's.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
        continue
    }
    set name [$layer getName]
    if {[info exists stated($name)]} {
        puts "extract: $name [$layer getResistance] ohm set to the LEF's $stated($name) ohm"
        $layer setResistance $stated($name)
    } else {
        puts "extract: $name keeps [$layer getResistance] ohm, the LEF states none"
    }
}

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output
puts "extract: wrote $output"
