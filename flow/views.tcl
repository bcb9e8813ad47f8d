# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set top $::env(TOP)
puts "views: $corner corner from $::env(FINAL_ODB)"

# Routed block and the corner's libraries
read_db $::env(FINAL_ODB)
read_liberty $::env(CELL_LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB_[string toupper $corner])

# Constraints of the functional mode, after the tree and without drivers
# A driving cell of one corner's library would enter every arc of the model,
# so the hand-off SDC describes the ports by load alone.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(SDC_FUNC)

# Parasitics from the routed wires, extracted once
# The rules hold one set of nominal figures, so the slow session writes the
# hand-off SPEF and the fast session reads it.
if {$corner eq "slow"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/$top.spef
}
read_spef $views/$top.spef

# Timing model of this corner alone
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# Corner-free views, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog $views/$top.v
    write_sdc $views/$top.sdc
}
puts "views: $corner corner written"
