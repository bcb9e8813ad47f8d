# Patch logic onto spare cell types

lassign $argv patch out
set spare_types [lrange $argv 2 end]

set_thread_count 1
read_liberty $::env(CELL_LIB_SLOW)

# Map onto the spares' types alone
# Flip-flops map to sg13g2_dfrbpq_1, which the patch takes from a spare scan
# flip-flop with its scan pins on the chain.
set allowed [concat $spare_types sg13g2_dfrbpq_1 sg13g2_tiehi sg13g2_tielo]
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $allowed $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer -none
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top eco_patch $patch
link_design eco_patch
synthesize
write_netlist -flat $out
report_cell_usage
