# Synthesis of rsc_top

set top rsc_top
set out build/rsc_top/synth
file mkdir $out

# Read the source list of design.json
set channel [open design.json]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
    error "design.json names no files"
}
set files [regexp -all -inline {[^",\s]+} $listed]
puts "synth: [llength $files] source files"

set_thread_count 4

# Libraries at the slow corner, the macro last
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF) $::env(SRAM_LEF)

# Keep to the cells that the layout stages expect
# Flip-flops map to sg13g2_dfrbpq_1 alone, which the scan stage swaps for
# sg13g2_sdfrbpq_1. Clock gates come only from the RTL's own wrapper.
set_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl?q_1
    sg13g2_dl?r_1 sg13g2_dl?rq_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# Keep registers by name and polarity
# Equal and constant registers stay, so that the netlist pairs with the RTL
# register by register in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for their cell counts
# The gyro FIFO stays flat, so that the crossing constraints name its
# registers alike here and in the flat netlist of the layout.
set units {pixel_input config_decoder frame_control gyro_integrator pose_file
    row_time_solver column_mapper bilinear_resampler line_buffer pixel_output}
read_rtl -top $top {*}$files
set_keep_hierarchy $units
link_design $top

# Constraints of the functional mode at the layout's speed grade, which the
# Makefile names
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Write the netlist and its reports
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results
report_cell_usage
report_checks -path_count 1
report_checks -group_path_count 20 -format end
