# Placement stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Add the spare cell groups at the stitched placement
# They stay firm while the placement for timing moves the logic around them,
# so that they keep to the logic of the netlist rather than to the buffers
# that the placer adds for timing.
source flow/spares.tcl

# Place again for timing from the stitched placement
estimate_parasitics -placement
global_placement -timing_driven -incremental -density $place_density
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [regexp {g_bank\\?\[\d+\\?\]\.capture} [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Put each clock gate at the median of the registers that it clocks
# A gate inside the box of its many clock loads feels no pull from them, so
# the placer leaves it toward the logic of its enable, up to 378 um from
# its registers' best point (run r41). Gates of the SRAMs' clocks stay,
# since the macros' halos keep them from their pins.
set moved 0
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell || [string match spare_* [$inst getName]]} {
        continue
    }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 || [llength [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}}]] > 0} {
        continue
    }
    set xs [lsort -integer [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]]
    set ys [lsort -integer [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]]
    set middle [expr {[llength $loads] / 2}]
    $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
    lappend gates $inst
    incr moved
}
detailed_placement
foreach inst $gates {
    $inst setPlacementStatus FIRM
}
puts "place: $moved clock gates at the median of their registers"

# Spread the tiles that are denser in pins than the route's cuts assume
# before the repairs, which then time and buffer the spread cells
source flow/pin_density.tcl
spread_dense_tiles $dense_tile_padding

# Buffer the ports and repair slew, load and fanout
buffer_ports -buffer_cell $port_buffer_cell
estimate_parasitics -placement
repair_design -cap_margin $repair_cap_margin
detailed_placement

# Repair setup on the placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

report_tns
report_wns
report_design_area
write_db $::env(STAGE_ODB)
