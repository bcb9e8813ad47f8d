# Clock taps, SRAM read clocks and capture clocks on the routed design

# Trim the clock cells that the clock tree stage set on estimates
# The SRAM read at 120 MHz rests on the read clock's lead and the capture
# clock's delay, which the routed wires moved by up to 0.1 ns a bank.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
trim_taps eco $clock_tap_trims $clock_slew_limit
trim_clock_arrivals eco
