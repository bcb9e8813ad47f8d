# Synthesis of one unit for its equivalence proof

# Take the top, the output folder, name=value parameters and the sources
lassign $argv top out parameters
set files [lrange $argv 3 end]
file mkdir $out
puts "unit-synth: $top from [llength $files] files into $out"

set_thread_count 4

# Cells of the block's synthesis
read_liberty $::env(CELL_LIB_SLOW)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
set_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl?q_1
    sg13g2_dl?r_1 sg13g2_dl?rq_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register by name and polarity
# Equal and constant registers stay, so that each pairs with the register
# of the same name on the other side.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the unit alone at the block's parameters
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$files
link_design $top

synthesize -period 10 -stages $out/stages

write_netlist -flat $out/net.v
report_results
