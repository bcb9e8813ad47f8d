# WAVELET-RSC engine, release 1.1: the gyro lag bound as a metal-only ECO

include = "signoff/rsc_top_eco.limits.toml"
design = "build/rsc_top_eco/design.json"

# The patched netlist, its resynthesized RTL and the routed patch
[files]
synth = "build/rsc_top_eco/synth/rsc_top.v"
def = "build/rsc_top_eco/layout/eco.def"
gds = "build/rsc_top_eco/layout/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Port budgets in the modes that the specification leaves open
# Functional ports keep their functional budgets in shift, memory test ports
# theirs in every mode, and scan ports take 40% of the functional period.
[[timing.port]]
name = "pixel_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pixel_out_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "gyro_in_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "mbist_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Gyro FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_gyro_fifo.write_gray", "u_gyro_fifo.read_gray"]
gated_by = ["u_core_reset.reset", "u_gyro_reset.reset", "u_gyro_fifo.u_core_reset_sync.q", "u_gyro_fifo.u_gyro_reset_sync.q"]
reason = "Gray pointers of the gyro FIFO, cleared while either reset is seen on their side"

[[crossing]]
scheme = "qualified"
from = ["u_gyro_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

# Reset state of each domain in the other
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset", "u_gyro_reset.reset"]
reason = "each domain's synchronized reset, flushing the FIFO on the other side"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "gyro_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "gyro_rst_n"]
modes = ["mbist", "shift"]
reason = "memory test and scan shift keep the functional reset synchronizers"

[power]
mode = "func"
workload = "test=workload"

# The released layout is the start, and every base cell stays in its place
# The patch's wiring takes Metal1 to Metal5: the spares' pins are on Metal1,
# nets from the pixel input cross the south SRAM row in the channel between
# banks 1 and 3, whose lower tracks the released wiring fills, and the
# router taps the Metal5 wire of base nets such as the fallback flag's. The
# top metals stay as released.
[frozen]
start = "build/rsc_top/layout/10_eco.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 is a metal-only change on the spare cells of release 1.0.1"

# The change's own targets: a metal-only patch
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Runs of the lag cases, checked against the model; the main bench is full
[[extra_bench]]
top = "rsc_tb"
files = ["build/rsc_top_eco/src/tb/rsc_tb.sv"]
plusargs = ["+test=gyro_lag_still", "+test=gyro_lag_slow", "+test=gyro_lag_gap"]

# Faults of the changed logic, each caught by the lag runs' probe
[[fault]]
patch = "tests/faults/lag_beat_taken_at_flag.patch"
command = "make eco-lag-probe"
says = "failed"

[[fault]]
patch = "tests/faults/lag_check_ignores_hold.patch"
command = "make eco-lag-probe"
says = "failed"

[[fault]]
patch = "tests/faults/lag_every_beat_clears.patch"
command = "make eco-lag-probe"
says = "failed"

[[fault]]
patch = "tests/faults/lag_in_frame_dropped.patch"
command = "make eco-lag-probe"
says = "failed"

[[fault]]
patch = "tests/faults/lag_limit_bit.patch"
command = "make eco-lag-probe"
says = "failed"

[[fault]]
patch = "tests/faults/lag_seen_not_held.patch"
command = "make eco-lag-probe"
says = "failed"

# The end of a lag wait clears the count only once it has run out: the lag
# runs catch it by their output timing, and the probe by its waits
[[fault]]
patch = "tests/faults/lag_clear_when_over.patch"
command = "make eco-lag-probe"
says = "failed"
