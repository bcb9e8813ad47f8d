# Synthesis constraints

# Build the reciprocal's shared multiplier for 0.6 ns under the period
# Each of its three uses is one cycle of the solver loop, which has no cycle
# to spare for a register inside the product (doc/plan.rst). Built for the
# whole period, its paths came out 0.15 ns short in the routed layout (run
# r34). Synthesis alone reads this file.
source constraints/func_120.sdc
set reciprocal_registers [get_cells {u_row_time_solver/u_projection.u_reciprocal.* u_column_mapper/u_projection.u_reciprocal.*}]
set_max_delay [expr {$core_period - 0.6}] -from $reciprocal_registers -to $reciprocal_registers
