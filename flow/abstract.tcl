# Layout views of the routed block

set views $::env(VIEWS_DIR)
set top $::env(TOP)
puts "abstract: views from $::env(FINAL_ODB)"
read_db $::env(FINAL_ODB)

# Extract the routed wires once
# The extraction rules hold one set of nominal figures, so every timing
# session of the views reads this one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$top.spef
puts "abstract: wrote $views/$top.spef"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/$top.lef
puts "abstract: wrote $views/$top.lef"

# Write the netlists for timing and for LVS
write_verilog $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pg.v
puts "abstract: wrote $views/$top.v and $views/${top}_pg.v"
