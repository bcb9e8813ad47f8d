# Metal-only ECO, patched layout

source flow/settings.tcl
source $::env(ECO_HOOKS)

# Read the spliced layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# Keep the spare gates and ties out of repair, as in the base layout
# A DEF holds no dont_touch, so it is set again by the rule of the spare stage.
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && [[$inst getMaster] getName] ne $scan_cell} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "metal eco: $kept spare gates and ties kept as dont_touch"

# Check placement, antennas, wiring and the router's rules
check_placement
set antennas [check_antennas -report_file $::env(ECO_ANTENNA)]
set faults [eco_wiring_faults]
drt::check_drc -output_file $::env(ECO_DRC)
set markers 0
set report [open $::env(ECO_DRC)]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "metal eco: $antennas antenna violations, $faults wiring faults, $markers rule markers"
if {$antennas > 0 || $faults > 0 || $markers > 0} {
    error "metal eco: the patched layout is not clean, see $::env(ECO_ANTENNA) and $::env(ECO_DRC)"
}

write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)
