# Functional mode of the 120 MHz speed grade

# core_clk at 120 MHz, the rest as the functional mode at 100 MHz
set core_period 8.333
source constraints/func.sdc
