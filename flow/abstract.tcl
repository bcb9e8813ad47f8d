# Layout views of the routed block

set views $::env(VIEWS_DIR)
set top $::env(TOP)
puts "abstract: views from $::env(FINAL_ODB)"
read_db $::env(FINAL_ODB)

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/$top.lef
puts "abstract: wrote $views/$top.lef"

# Write the netlists for timing and for LVS
write_verilog $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pg.v
puts "abstract: wrote $views/$top.v and $views/${top}_pg.v"
