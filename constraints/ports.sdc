# Port drivers, loads and budgets

# Drivers and loads
# The views are written without drivers, because a driving cell of one
# corner's library would enter every arc of the other corner's model.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# Load the sign-off command's port budget procedures
if {![info exists ::env(SIGNOFF_HOME)]} {
    set ::env(SIGNOFF_HOME) [file dirname [file normalize [file join [auto_execok signoff] ..]]]
}
source $::env(SIGNOFF_HOME)/sdc.tcl
set core [at_mean_arrival core_clk]
set gyro [at_mean_arrival gyro_clk]

# Pixel input, west edge
set pixel_in [get_ports {pixel_in_tdata[*] pixel_in_tvalid pixel_in_tuser[*] pixel_in_tlast}]
set_input_delay {*}$core -max 4.0 $pixel_in
set_input_delay {*}$core -min 0.0 $pixel_in
set_output_delay {*}$core -max 4.0 [get_ports pixel_in_tready]
set_output_delay {*}$core -min 0.0 [get_ports pixel_in_tready]

# Pixel output, east edge
set pixel_out [get_ports {pixel_out_tdata[*] pixel_out_tvalid pixel_out_tuser pixel_out_tlast}]
set_output_delay {*}$core -max 5.5 $pixel_out
set_output_delay {*}$core -min 0.0 $pixel_out
set_input_delay {*}$core -max 5.5 [get_ports pixel_out_tready]
set_input_delay {*}$core -min 0.0 [get_ports pixel_out_tready]

# Gyro stream, north edge
set gyro_in [get_ports {gyro_in_tdata[*] gyro_in_tvalid}]
set_input_delay {*}$gyro -max 9.0 $gyro_in
set_input_delay {*}$gyro -min 0.0 $gyro_in
set_output_delay {*}$gyro -max 9.0 [get_ports gyro_in_tready]
set_output_delay {*}$gyro -min 0.0 [get_ports gyro_in_tready]

# Memory test, south edge
set mbist_in [get_ports {mbist_a_* mbist_b_* mbist_sel[*]}]
set_input_delay {*}$core -max 5.0 $mbist_in
set_input_delay {*}$core -min 0.0 $mbist_in
if {![info exists mbist_enable_delay]} {
    set mbist_enable_delay 5.0
}
set_input_delay {*}$core -max $mbist_enable_delay [get_ports mbist_en]
set_input_delay {*}$core -min 0.0 [get_ports mbist_en]
set_output_delay {*}$core -max 5.0 [get_ports {mbist_dout[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_dout[*]}]

# Scan, south edge
# Scan ports take 40% of the period in every mode, which is the 16 ns budget
# in shift. The flow's functional clocks then repair shift paths with margin.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set scan_core [expr {0.4 * $core_period}]
set scan_gyro [expr {0.4 * $gyro_period}]
if {![info exists scan_enable_delay]} {
    set scan_enable_delay $scan_core
}
set_input_delay {*}$core -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$gyro -max $scan_enable_delay -add_delay [get_ports scan_en]
set_input_delay {*}$gyro -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$core -max $scan_core $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max $scan_core $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$gyro -max $scan_gyro [get_ports {scan_in[9]}]
set_input_delay {*}$gyro -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$gyro -max $scan_gyro [get_ports {scan_out[9]}]
set_output_delay {*}$gyro -min 0.0 [get_ports {scan_out[9]}]
