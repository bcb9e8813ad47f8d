# Crossings between core_clk and gyro_clk

# Gyro FIFO write pointer into the core domain
# The clocks are asynchronous, so the pointer is bounded by its data delay
# alone. 8 ns is below one core_clk period, so every Gray bit lands within
# one sampling interval of the others.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_gyro_fifo.write_gray*] -to [get_cells u_gyro_fifo.u_write_pointer_sync.stage*]
# Drop hold on the write pointer, since the clocks have no phase relation
set_false_path -hold -from [get_cells u_gyro_fifo.write_gray*] -to [get_cells u_gyro_fifo.u_write_pointer_sync.stage*]

# Gyro FIFO read pointer into the gyro domain
# Bound as the write pointer, with the same reason.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_gyro_fifo.read_gray*] -to [get_cells u_gyro_fifo.u_read_pointer_sync.stage*]
# Drop hold on the read pointer, since the clocks have no phase relation
set_false_path -hold -from [get_cells u_gyro_fifo.read_gray*] -to [get_cells u_gyro_fifo.u_read_pointer_sync.stage*]

# Gyro FIFO words into the core domain
# A word is read only after the write pointer that covers it has passed two
# core_clk flip-flops, so 8 ns lets it settle well before it is used.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_gyro_fifo.storage*] -to [get_clocks core_clk]
# Drop hold on the words, which stand still while they are read
set_false_path -hold -from [get_cells u_gyro_fifo.storage*] -to [get_clocks core_clk]

# Reset state of each domain into the other
# Each synchronized reset passes two flip-flops of the other clock. It is
# bounded as the pointers, so both sides see a reset within one period.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_core_reset.reset*] -to [get_cells u_gyro_fifo.u_core_reset_sync.stage*]
# Drop hold on the core reset state, since the clocks have no phase relation
set_false_path -hold -from [get_cells u_core_reset.reset*] -to [get_cells u_gyro_fifo.u_core_reset_sync.stage*]
# Bound the gyro reset state into the core domain as the core reset state
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_gyro_reset.reset*] -to [get_cells u_gyro_fifo.u_gyro_reset_sync.stage*]
# Drop hold on the gyro reset state, since the clocks have no phase relation
set_false_path -hold -from [get_cells u_gyro_reset.reset*] -to [get_cells u_gyro_fifo.u_gyro_reset_sync.stage*]

# Raw resets
# core_rst_n and gyro_rst_n are asynchronous to both clocks and enter only
# the first flip-flop of their two-flop synchronizers. Bound the wire from
# the pin so that the synchronizer settles within a cycle.
set_max_delay 8.0 -from [get_ports core_rst_n] -to [get_cells u_core_reset.sampled*]
# Drop hold on the raw core reset, which has no clock
set_false_path -hold -from [get_ports core_rst_n]
# Bound the raw gyro reset as the raw core reset
set_max_delay 8.0 -from [get_ports gyro_rst_n] -to [get_cells u_gyro_reset.sampled*]
# Drop hold on the raw gyro reset, which has no clock
set_false_path -hold -from [get_ports gyro_rst_n]
