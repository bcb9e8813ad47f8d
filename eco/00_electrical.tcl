# Load repair on the routed design

# Find the drivers that sign-off's extraction puts over their own limit
# Sign-off times the slow corner with the extracted capacitance times 1.12,
# which put a repair buffer's routed net at 306 fF against its 300 fF limit.
# Each driver is judged against its own Liberty limit, with its extracted
# load times eco_load_scale, which adds 5% for the routes that the ECO lays
# again. One limit of 250 fF for every driver had upsized some 200 large
# drivers whose own limits are four or more times higher, and the
# incremental route then ran over capacity where their nets were routed again.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(LOAD_LIMITS)
set least [tcl::mathfunc::min {*}[lmap {pin limit} [array get load_limit] {set limit}]]
set block [ord::get_db_block]
set over {}
foreach {name pin load} [drivers_over_load [expr {$least / $eco_load_scale}]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the load report"
    }
    set key [[$inst getMaster] getName]/$pin
    if {![info exists load_limit($key)]} {
        error "eco: no capacitance limit for $key"
    }
    if {$load * $eco_load_scale > $load_limit($key)} {
        lappend over $name
    }
}
puts "eco: [llength $over] drivers over their limit at $eco_load_scale times the extracted load"

# Give each such driver the next drive strength of its family
set resized 0
foreach name $over {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
        continue
    }
    foreach larger {2 4 8 16} {
        if {$larger > $size && [[ord::get_db] findMaster $family$larger] ne "NULL"} {
            replace_cell $inst $family$larger
            puts "eco: $name $master to $family$larger"
            incr resized
            break
        }
    }
}
puts "eco: $resized drivers resized for load"
