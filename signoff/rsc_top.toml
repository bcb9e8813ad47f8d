# WAVELET-RSC engine, flat block on IHP SG13G2, at 100 MHz (the specification)

include = "signoff/rsc_top.limits.toml"
design = "design.json"

[files]
synth = "build/rsc_top/synth/rsc_top.v"
def = "build/rsc_top/layout/10_eco.def"
gds = "build/rsc_top/layout/10_eco.gds"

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

# Release 1.3's power target at 100 MHz: release 1.2's 30.53 mW on the same
# workload plus 10%, so that the 120 MHz grade's layout gives back little of
# release 1.2's power recovery
[[goal]]
figure = "power_mw"
max = 33.6

# Runs of the gyro lag cases, and frames that take a period of over 2^16
# gyro ticks, checked against the model; the main bench has its twelve runs
[[extra_bench]]
top = "rsc_tb"
files = ["tb/rsc_tb.sv"]
plusargs = ["+test=gyro_lag_still", "+test=gyro_lag_slow", "+test=gyro_lag_gap",
            "+test=config_change +case=frame_period_long",
            "+test=gyro_lag_slow +case=gyro_lag_return",
            "+test=gyro_lag_slow +case=gyro_lag_stop",
            "+test=gyro_lag_slow +case=gyro_lag_breaks"]

# Gyro stream bench: a short video pause whose queued samples outlast the
# gyro timeout, and gyro resets after a lag fallback, with the new stream's
# first beat before and after the first rows wait for it, and after a
# covering beat, with the count at its limit and cleared by a later beat
[[extra_bench]]
top = "gyro_stream_tb"
files = ["tb/gyro_stream_tb.sv"]
plusargs = ["+test=gyro_pause_queue +case=gyro_pause_short", "+test=gyro_reset_lag",
            "+test=gyro_reset_lag +case=gyro_reset_late", "+test=gyro_reset_covered",
            "+test=gyro_reset_covered +case=gyro_reset_cleared"]

# Faults of the lag wait's logic, each caught by the lag runs' probe
[[fault]]
patch = "tests/faults/lag_beat_taken_at_flag.patch"
command = "make lag-probe"
says = "failed"

[[fault]]
patch = "tests/faults/lag_check_ignores_hold.patch"
command = "make lag-probe"
says = "failed"

[[fault]]
patch = "tests/faults/lag_every_beat_clears.patch"
command = "make lag-probe"
says = "failed"

[[fault]]
patch = "tests/faults/lag_in_frame_dropped.patch"
command = "make lag-probe"
says = "failed"

[[fault]]
patch = "tests/faults/lag_limit_bit.patch"
command = "make lag-probe"
says = "failed"

[[fault]]
patch = "tests/faults/lag_seen_not_held.patch"
command = "make lag-probe"
says = "failed"

# The end of a lag wait clears the count only once it has run out: the lag
# runs catch it by their output timing, and the probe by its waits
[[fault]]
patch = "tests/faults/lag_clear_when_over.patch"
command = "make lag-probe"
says = "failed"

# A lag note that outlives the lag: poses of the frame after a lagging
# stream catches up fall back, which gyro_lag_return shows
[[fault]]
patch = "tests/faults/lag_seen_never_clears.patch"
command = "make lag-probe"
says = "failed"

# A held input inside a frame taken for no lag wait: the beats of a stream
# that stands still clear the count for good in gyro_lag_breaks
[[fault]]
patch = "tests/faults/lag_held_input_dropped.patch"
command = "make lag-probe"
says = "failed"

# Queued beats that leave the count running: frame 1 after a video
# pause falls back, which the stream bench's pause case shows
[[fault]]
patch = "tests/faults/lag_queue_not_cleared.patch"
command = "make stream-bench STREAM_RUNS=gyro_pause_queue:gyro_pause_short PROBE_PERIODS=10"
says = "failed"

# A lag note kept over a gyro reset: the stream bench's check of the
# restart rules finds the note set after the restart in its reset case
[[fault]]
patch = "tests/faults/lag_kept_over_restart.patch"
command = "make stream-bench STREAM_RUNS=gyro_reset_lag PROBE_PERIODS=10"
says = "failed"

# The count kept over a gyro restart from the lag state: the restarted
# stream's first rows fall back before its first beat, which the stream
# bench's late reset case shows
[[fault]]
patch = "tests/faults/lag_count_kept_over_restart.patch"
command = "make stream-bench STREAM_RUNS=gyro_reset_lag:gyro_reset_late PROBE_PERIODS=10"
says = "failed"

# A restart that leaves a count held past a covering beat at its limit: the
# new stream's first rows fall back, which the covered reset case shows
[[fault]]
patch = "tests/faults/lag_count_mark_dropped.patch"
command = "make stream-bench STREAM_RUNS=gyro_reset_covered PROBE_PERIODS=10"
says = "failed"

# A mark of a held count that outlives the count's next clear: a later
# restart clears a free count, which the restart rules refuse in the
# cleared reset case
[[fault]]
patch = "tests/faults/lag_count_mark_kept.patch"
command = "make stream-bench STREAM_RUNS=gyro_reset_covered:gyro_reset_cleared PROBE_PERIODS=10"
says = "failed"

# Bit 16 of the frame period lost, a survivor of the main bench's mutant
# draw, which the extra bench's run of a longer period catches
[[fault]]
patch = "tests/faults/frame_period_bit16.patch"
command = "make extra-bench"
says = "BENCH FAIL"

# A dropped write clear of the read control, refused by the held-word proof
[[fault]]
patch = "tests/faults/held_word_no_write_clear.patch"
command = "make held-word-proof"
says = "Assert failed"

# A held word taken for another row's word of the same column, which the
# held-word probe sees in the bench runs that reach such an access
[[fault]]
patch = "tests/faults/held_word_column_only.patch"
command = "make held-word-probe"
says = "failed"

# Reads that the held-word rule saves, made all the same: mutants of the
# read control that change only the SRAM's reads, which the held-word probe
# refuses
[[fault]]
patch = "tests/faults/held_word_never_held.patch"
command = "make held-word-probe"
says = "failed"

[[fault]]
patch = "tests/faults/held_word_read_always.patch"
command = "make held-word-probe"
says = "failed"

[[fault]]
patch = "tests/faults/held_word_extra_bank.patch"
command = "make held-word-probe"
says = "failed"

# Clock gate enables and names against release 1.1, each refused by the
# proof of the gated units
[[fault]]
patch = "tests/faults/gate_bank_without_reset.patch"
command = "make gate-equiv"
says = "designs differ"

# An entry's gate opened by the write address alone, refused by the proof
# of the register file against release 1.3's
[[fault]]
patch = "tests/faults/pose_file_entry_without_write.patch"
command = "make pose-file-proof"
says = "Assert failed"

[[fault]]
patch = "tests/faults/gate_flight_names_swapped.patch"
command = "make gate-equiv"
says = "designs differ"

[[fault]]
patch = "tests/faults/gate_flight_without_retire.patch"
command = "make gate-equiv"
says = "designs differ"

[[fault]]
patch = "tests/faults/gate_pose_without_write.patch"
command = "make gate-equiv"
says = "designs differ"

[[fault]]
patch = "tests/faults/gate_word_without_push.patch"
command = "make gate-equiv"
says = "designs differ"

[[fault]]
patch = "tests/faults/gate_pending_commit_always.patch"
command = "make gate-equiv"
says = "designs differ"

# Release 1.4's outline, 3,096.96 x 1,935.36 um, which the 52% rule gives
# at its placed area; the locked goal of the first outline stays as well
[[goal]]
figure = "die_area_um2"
max = 5993733
