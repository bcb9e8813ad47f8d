Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and got only the requirements and the plan. Each fault below was shown
with a worked case. The plan carries every fix. The last column names the
test or run that covers the item, and says where that is still to come.

First round
-----------

.. list-table:: Faults found in the first plan
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Poses were written as soon as gyro time covered a group. With 32 rows buffered, group 45 overwrote group 29 while output row 60 still read row 58. At 12 entries it failed even with the gyro only keeping pace.
     - high
     - Correction window S = 2 (ENTRIES - 2) rows; a pose write waits until its entry's old group has left every window in flight, and the gyro FIFO applies backpressure meanwhile.
     - bench run ``gyro_ahead_stop`` (gyro always valid, pixels at 45%) against the model; RTL assertion on pose writes inside a window in flight, active in every run; the design runs at ENTRIES = 12
   * - DR-2
     - At back-to-back frames, rows of frame n that were still owed were solved with frame n+1's configuration, frame-row indexing aliased the slots, and a gated solver stranded the last anchors.
     - high
     - Two configuration banks and a frame tag with rows, poses and anchors; slots and entries by a running row count; the solver's gate is on while an anchor is pending.
     - bench run ``config_change`` (size and intrinsics change, heights no multiple of 32); the workload ends with its last frame complete
   * - DR-3
     - Resetting the gyro domain alone moved the write pointer from Gray 1110 to 0000 mid-transfer, and the core side could read seven stale beats.
     - high
     - Each domain's reset state crosses into the other; both pointers stay at zero until both sides are out of reset.
     - bench runs ``reset_core``, ``reset_gyro`` and ``reset_both`` (120 ns resets in mid-traffic, stepped one cycle at a time over a beat's crossing, 0 to 10 ``core_clk`` cycles after a gyro transfer for the core reset and 0 to 5 ``gyro_clk`` cycles for the gyro reset and both together); ``reset_both`` from random register values; random starts in sign-off's gate-level runs; sign-off crossings
   * - DR-4
     - Clock gates closed in reset kept the synchronous reset from the solver's registers, and A_CLK had no edge between a fall of ``mbist_en`` and the next write.
     - medium
     - The synchronized core reset is part of every gate's enable; ``mbist_en`` changes only in core reset, with the BIST enables low around it.
     - ``make xcheck`` (four states, no unknown control output); bench assertion on the BIST enables around each BIST_EN change; bench run ``memory_test``
   * - DR-5
     - Unsigned 12.4 positions could not hold a source left of or above the frame: a yaw of 2.5 px wrapped anchor 0 to the right edge.
     - medium
     - Signed 12.4 positions and row times, clamped pixel by pixel after interpolation.
     - bench run ``clamp_edges`` with rotations that map the left and top edges outside the source
   * - DR-6
     - The stopped-gyro fallback fired only with full line buffers, so a gyro that stopped in the last frame left the last rows unsent.
     - medium
     - The fallback also fired once the frame's last row was written or the input had been idle for 2,048 cycles. DR-20 replaced these triggers by the gyro timeout, which serves the last frame as well.
     - bench run ``gyro_ahead_stop``, in which the gyro stops twice and the frames complete after the timeout's fallback
   * - DR-7
     - The locked cell count is 64,000, twice the plan.
     - high
     - None. The figure is a ceiling, because synthesis settings alone move the count by half; the plan's 32,000 is held by the first synthesis and the ENTRIES rule.
     - synthesis record in runs/ with cells per unit against the plan
   * - DR-8
     - The 52% rule divides by the core less the keep-out, and sign-off's figure by the whole core (49.1% on the same die).
     - medium
     - The 52% is over the core less the keep-out. The project's check reports it, and sign-off's figure beside it.
     - floorplan check in CI prints both figures
   * - DR-9
     - The read margin after the SRAM is about 1.5 ns with the scan flip-flop's setup, and 1.25 ns with a stall mux. core_clk reaches 32 macro pins.
     - low
     - No mux in front of the capture register; B_MEN is low during a stall.
     - routed timing of the B_DOUT capture paths at the slow corner, in the run records

Second round
------------

The specification was reviewed again in the same way once it fixed the
arithmetic, the counters and the flow-control rules.

.. list-table:: Faults found in the specification
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - A 128 x 32 frame followed at once by a 1024 x 768 frame: the integrator, still falling back for the first frame's groups, took the second frame's start time, row time and height.
     - high
     - The integrator forms each frame's groups with that frame's bank and starts the next frame only after the last group of the previous one.
     - bench run ``config_change``; bench run ``gyro_ahead_stop``, whose second stop makes the last groups of one frame and the first of the next fall back
   * - DR-11
     - Running counts wrapped at different widths: at 12 entries, frame 86's group 0 went into entry 0 while the reader used entry 8.
     - high
     - Rows 16 bits, groups 15 bits, every comparison on a difference; the entry and slot indexes are counters of their own.
     - bench run ``counter_wrap``, in which the running row and group counts wrap inside a 1024 x 39 frame at ENTRIES = 12
   * - DR-12
     - A row retired when its last fetch was issued. A sink stall of 130 cycles at W = 128 let the input overwrite the slot of a row still to be read.
     - medium
     - A row retires when the read of its last pixel's neighbours is made.
     - bench run ``random_handshake`` with random sink stalls
   * - DR-13
     - At W = 128 four slots on a 14-cycle loop leave 0.9 cycle a row, and an 8-entry anchor FIFO starves the resampler once the mapper takes more than 16 cycles.
     - medium
     - The loop is 12 cycles, the anchor FIFO 12 entries, the mapper's latency at most 14 cycles.
     - workload run at W = 128, FIGURE pixels_per_cycle
   * - DR-14
     - A gyro reset alone dropped up to four beats while the integrator kept its time, so every later pose was 40 rows off at a row time of 100.
     - medium
     - The integrator restarts gyro time at 0 on a gyro reset, and the sender sends a packet on the new time base.
     - bench run ``reset_gyro``, which checks every pose after five gyro resets
   * - DR-15
     - With one packet only, the second frame reused the first frame's start time and left uncorrected.
     - medium
     - The packet carries ``frame_period``, which advances ``frame_start`` for a frame without a packet.
     - bench runs with several frames after one packet
   * - DR-16
     - ``mbist_en`` rising one cycle after the reset fell met functional reads still in flight.
     - low
     - ``mbist_en`` changes at least 4 cycles after ``core_rst_n`` falls and 2 before it rises.
     - bench run ``memory_test``, with the bench's own assertion on its stimulus
   * - DR-17
     - ENTRIES = 13 with H = 33 left a gap of about 70 cycles at every frame edge (0.984 px/cycle).
     - low
     - Only even ENTRIES are supported.
     - parameter assertion in the register file
   * - DR-18
     - A gyro beat offered just after ``core_rst_n`` fell was taken and then flushed.
     - low
     - Stated in the interface: such a beat is taken and dropped.
     - bench run ``reset_core``, with core resets 0 to 102 ns after a gyro transfer

Third round
-----------

A second reading of the plan against the requirements gave five more cases,
found without running anything. Each was checked against the design as it
stood.

.. list-table:: Cases from the second reading
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - DR-19
     - The last row of a 768-row frame is interpolated with group 384, which is the next frame's first pose; at an odd height the two frames share a group.
     - high
     - Already handled. The second bracketing group is clamped to the frame's last group, and every frame starts on an even running row, so no group serves two frames.
     - bench run ``config_change`` (heights 45 and 33 with new intrinsics between frames)
   * - DR-20
     - A pose falls back to the last rates while the gyro is merely late: after a frame's last row is written the fallback starts at once, and with full line buffers it starts before a beat 100 us away can arrive, so the picture depends on arrival times.
     - medium
     - Fixed. A pose falls back only when the next output row waits for it and the gyro FIFO has held no beat on the core side for 16,384 cycles, the gyro timeout derived from a longest beat interval of 100 us. The input's state starts no fallback. The extrapolation adds nothing to the integrator's time or angles, so a late beat is not counted twice. The fourth round below reviewed the changed rule.
     - bench runs ``gyro_ahead_stop`` (beats late by 4,000 and 6,000 cycles, two stops and restarts) and ``counter_wrap`` (beats 99.84 us apart, on time), against the model
   * - DR-21
     - The integrator switched banks at the input's start of frame and formed the old frame's last groups with the new frame's intrinsics.
     - high
     - Fixed as DR-10.
     - bench run ``config_change``
   * - DR-22
     - The capture register has no enable, so a stall that begins after the next read overwrites a fetched word before the next stage takes it.
     - high
     - Already handled. The pixels selected from a capture are copied into a holding register in the cycle after the capture stage advances, and the filter takes them from there while a stall lasts.
     - bench run ``random_handshake``, whose sink stalls at random, against the model
   * - DR-23
     - Every mode held ``scan_en`` by case analysis, so its paths to the scan flip-flops and the clock gates' test enables were never timed.
     - medium
     - Fixed. The shift mode leaves ``scan_en`` free with its 16 ns budget.
     - sign-off timing in shift mode: 50,221 endpoints, 3.58 ns setup and 0.126 ns hold slack

Fourth round
------------

The fix of DR-20 changed the gyro path, so a reader who had no part in it
got the requirements, the specification and the changed rule, and tried to
break it. The reader ran no simulation. One case was shown on a copy of the
model, the others by reading and arithmetic. The reader found the timeout's
derivation sound, and found that a sender within the rules and with a right
time base never reaches the timeout, also with the FIFO full, window
backpressure, long output stalls, frames back to back, a gyro time wrap and
beats of delta 65,535.

.. list-table:: Cases against the gyro timeout rule
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - DR-24
     - After a gyro reset in mid-frame, the frame's remaining groups keep their old gyro times. The restarted sender's beats keep clearing the timeout, so the groups wait until the new stream's time reaches the old base, which after 60 s of gyro time holds the input for 60 s. The old rule fell back there.
     - high
     - Fixed. Groups of frames whose start the input took before the restart are formed at once from the held angles, without waiting for a beat.
     - bench run ``reset_gyro``, case ``gyro_restart_mid_frame`` (two frames on an old time base above 2^20), against the model; ``make restart-probe``
   * - DR-25
     - A stream whose beats keep coming but whose time lags the rows holds the input without bound: a ``frame_period`` that drifts between separate crystals, samples dropped while the FIFO is full between frames, a stop longer than 65,535 time units, or beats of delta 0.
     - medium
     - Fixed in release 1.1, which falls back after the gyro timeout in a lag wait, where only the first beat clears the count (see `Release 1.1 rule`_). Release 1.0.1 states rules for the sender (gyro time follows real time across backpressure, gaps are sent as beats of at most 65,535 units, and a packet comes with every frame where the clocks are separate) and bounds no such wait.
     - release 1.1 bench runs ``gyro_lag_still`` (time stands still, delta-0 beats), ``gyro_lag_slow`` (sender clock 16 times slow) and ``gyro_lag_gap`` (a 100,000-unit stop sent as one beat), against the model; ``make lag-probe``, which holds each lag wait to the bound
   * - DR-26
     - A core reset alone drops the FIFO's beats and restarts gyro time, but the sender's count runs on, so ``frame_start`` of the next packet lies on another time base.
     - medium
     - Stated: the sender starts its count again after a core reset, for example with ``gyro_rst_n`` asserted with or after ``core_rst_n``.
     - bench run ``reset_core``, whose sender starts each segment's stream again
   * - DR-27
     - While ``gyro_rst_n`` was held low, the integrator restarted in every cycle and formed no pose, so a long gyro reset stopped the video.
     - medium
     - Fixed. The integrator restarts once, after the reset's first cycle, and runs as with a stopped stream while the reset is held.
     - bench run ``reset_gyro``, case ``gyro_reset_held`` (reset held for 24,577 cycles), against the model; ``make restart-probe``
   * - DR-28
     - The hold of the input for late beats had no bound, because the sender's latency was not limited, and narrow rows at full pixel rate are held in every beat interval.
     - medium
     - Stated: a beat comes at most 25 us after its end time, and the specification gives the hold as the beat interval and latency less 10 row periods. The throughput statement now assumes the poses are written in time.
     - bench run ``counter_wrap`` (1,024-pixel rows at full rate, beats 99.84 us apart on time, no fallback)
   * - DR-29
     - The stopped-stream bound counted from the last beat's arrival, but the timeout runs from the cycle in which the FIFO goes empty, which can be much later with the gyro ahead.
     - medium
     - Fixed in the text: the first fallback starts 16,386 cycles after the FIFO last held a beat.
     - bench run ``gyro_ahead_stop``, which measures the start of the fallback and the input's hold
   * - DR-30
     - The model set beat arrivals and gyro restarts for whole frames only.
     - medium
     - The model takes a restart before any group, with the frames of the old time base. Runs that stop the stream keep their restarts clear of the timeout, so whole frames serve there.
     - ``tests/test_model.py``
   * - DR-31
     - A gyro reset held longer than the beat interval uses up the timeout, so a new frame's first poses can fall back before the sender's first beat.
     - low
     - Stated: the time across a gyro reset counts towards the 100 us.
     - bench run ``reset_gyro``, case ``gyro_reset_held``
   * - DR-32
     - A beat that reaches the core side in the cycle in which the timeout runs out can go either way.
     - low
     - Stated in the interface as a free order; both poses are correct.
     - ``make beat-order`` proves the integrator's choice and reaches both meetings; run ``gyro_lag_still`` meets the flag with a held beat three times
   * - DR-33
     - A restart dropped the current beat's rotation in the RTL, while the model kept it.
     - low
     - The specification and the model now keep the angles at the start of the current beat, as the RTL does.
     - bench run ``reset_gyro``, case ``gyro_restart_mid_frame``, whose current beat has nonzero rates
   * - DR-34
     - The review table, the README, the microarchitecture and the bench still described the old rule.
     - low
     - Fixed with this round.
     - read again after the change

Release 1.1 rule
----------------

Release 1.1 bounds the wait for a lagging gyro stream (DR-25) with a change
of the gyro wait counter's clear, one new register and a hold on the
integrator's beat, made on the spare cells of release 1.0.1. A reviewer who
had no part in the rule read it before the RTL was written, and showed each
fault below with a worked case. The specification carries the fixes and
states the timing that DR-36 leaves. The reviewer also corrected the cycles
of a group that takes a beat (17, not about 12), and found the rest sound:
the timeout table's argument for lag waits, the frame-slot holds, the input
between frames and during configuration packets, the first frame after a
reset, a gyro reset during a lag wait, and that no beat is counted twice or
lost.

.. list-table:: Faults found in the release 1.1 rule
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - A sender within the rules, even one running ahead, fell back during a long output stall. At ENTRIES = 12 and W = 1024, with beats on time at 50 kHz and the FIFO full, ``pixel_out_tready`` held low for about 200 us let the input fill to its limit. The lag wait began with a beat in the FIFO, after which the full FIFO no longer cleared the count. For an odd next row with two rows in flight, the last pose that the row needs is the first group that the integrator may not write, so it fell back once row ``v - 2`` retired, while covering beats sat in the FIFO.
     - high
     - Fixed. A lag wait also needs the integrator to be allowed to write its current group. Such a group starts at least two rows before the row that the input would write next, so its first row has been read.
     - not run: no release 1.1 run stalls the output for 200 us with the gyro ahead. Run ``random_handshake``, with random output stalls, passes on release 1.1 with no fallback. The bench ends an output hold after 15,000 cycles, short of the 16,384 that the count needs once the input has filled, so the case cannot be built on it.
   * - DR-36
     - The stopped-stream timing changed. Where the last beat is a lag wait's first beat, at ``f``, and a row retires at ``f + 16,000``, the count restarts and the fallback starts at about ``f + 32,390``, against ``f + 16,386`` in release 1.0.1. A gyro reset held through a lag wait does the same. With beats at ``f``, ``f + 5,000`` and ``f + 10,000`` in one lag wait, the fallback starts at ``f + 16,386``, against ``f + 26,386``.
     - medium
     - None in the logic. A second 15-bit counter would keep the timing of release 1.0.1 at about 15 flip-flops and 30 gates, and the change keeps one counter. The specification states both cases, and the interface restates the bound of DR-29.
     - ``make fallback-probe`` on release 1.1 gives the cycles of release 1.0.1 (the first fallback of each stop 16,386 cycles after the last beat). Run ``gyro_lag_stop`` stops the stream after three beats 5,000 cycles apart in one lag wait, and the lag probe sees the first pose written 16,396 cycles after the first of them, where a count cleared by every beat takes 26,401 and fails the probe. The case in which a retirement ends the lag wait 16,000 cycles after its only beat is not run, because the lag runs keep ``pixel_out_tready`` high and feed the input without a pause.
   * - DR-37
     - Under a lasting lag, each lag wait's first beat and every beat at a row boundary started a new count of 16,384, so each group took about 164 us. The input ran at about an eighth of the sensor's rate, which a sensor without a frame buffer cannot take.
     - medium
     - Fixed. After a lag wait has run out, ``lag_beat_seen`` stays set, within lag waits and between them, until the integrator's beat covers its group again. Meanwhile no beat clears the count, so every pose that the next row waits for falls back at once.
     - runs ``gyro_lag_slow`` and ``gyro_lag_gap``: after the first lag fallback every waiting pose is written within 93 cycles (lag probe). Run ``gyro_lag_return`` shows the return to normal timing. All 16 groups of its frame 1 fall back, the sender then sends the missing time as one beat, and no pose of frame 2 falls back, against the model and the probe's count of 16 fallbacks. With ``lag_beat_seen`` never cleared (``tests/faults/lag_seen_never_clears.patch``) frame 2 makes four fallbacks, which give 1,899 output errors, and the other lag runs pass.
   * - DR-38
     - The draft said that a waiting row saw at most about four lag waits, early in its wait. The breaks come when a row in flight retires, which the output sink paces, and when the input starts a frame, which the sensor's blanking paces, and each break after a beat restarts the count.
     - low
     - Fixed in the text. A row waits at most (breaks + 1) x 16,386 cycles plus the time for which the input flows, with at most three breaks (two retirements and one start of frame).
     - the lag probe measures each waiting row's wait (longest 28,968 cycles, in ``gyro_lag_gap``). Run ``gyro_lag_breaks`` breaks a row's wait once. Row 11 waits 16,747 cycles in a lag wait between frames and, once the retirement of row 10 lets the input take frame 2's start, in a lag wait with the input held inside frame 2, and the probe requires both. With a held input inside a frame taken for no lag wait (``tests/faults/lag_held_input_dropped.patch``) the second lag wait never ends, and only this run fails. No run breaks a row's wait more than once, because the lag runs keep ``pixel_out_tready`` high, so the rows in flight leave before the input is held again.
   * - DR-39
     - The draft kept the statement of release 1.0.1 that a beat in the FIFO one cycle before the timeout runs out always wins. In a lag wait that has seen a beat, a beat still in the FIFO when the flag rises loses, after waiting up to about 16 cycles while the integrator formed a group. A lag wait's first beat loses when the integrator checks it only after the cycle in which it arrives.
     - low
     - Stated in the interface as a free order. Either pose is acceptable, since the stream has already lagged past the timeout.
     - ``make beat-order`` (both meetings reached, the choice proved); run ``gyro_lag_still`` (three beats held at the flag).

Release 1.2 power plan
----------------------

Release 1.2 gates the registers that hold their value and reads a line-buffer
bank only for a word that its output does not hold (``doc/power.rst``). A
reviewer who had no part in the plan read it before the RTL, against the
items on clocks, resets, scan, memory test, the line buffer's window and the
register file's read timing, with release 1.1's RTL and the SRAM's model.
The first draft of the RTL was written on a branch of its own while the
review ran. It already kept the read control's registers on the free clock
with a write veto (DR-41), and the spare gates took each clock's own reset
(DR-42); the held-word proof (DR-40) and the rules that the plan now states
came after the review, before the draft joined the sources.
The reviewer found no case in which a held word goes stale under the plan's
rule: writes before, at and after the read edge, stalls, the capture
register's stall hold (DR-22), row retirement (DR-12), frame and
configuration changes, memory test, reset and scan all keep it. The faults
below concern the check of the rule, what the plan left unspecified, and the
spare flip-flops. The reviewer also corrected three figures: the measures
add to 30 to 32 mW, not about 33; release 1.1 has nine clock gates, not
ten; and the tree below a gate is less than the average share per register,
so P2 saves about 7.8 mW rather than 8.7.

.. list-table:: Faults found in the release 1.2 power plan
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-40
     - A dropped write clear changes a held access only if a bank goes untouched while its slot is rewritten, which needs at least 12 output rows without an access to the bank. No bench run does that, so a probe of the bench runs cannot see a bad clear, and a probe that takes its needed accesses from the new read enables checks nothing, since those skip exactly the held ones.
     - medium
     - The probe derives needed accesses from the fetch stage as release 1.1 enabled them and compares with the SRAM model's array. A proof of one bank's read control against one word of the bank, with free requests, stalls, writes and memory test from a reset, covers the clears.
     - ``make held-word-proof`` (passes; fails on a dropped write clear and on a dropped read after a stale stall, both sign-off faults); ``make held-word-probe`` over every bench and lag run (0 errors; fails on a column-only compare in 11 of 15 runs; a dropped write clear passes it, as predicted)
   * - DR-41
     - The plan left the clocking and same-edge priority of the new valid and address registers open. Behind a gate that opens only on a read request, the valid bit loses its reset, write and memory-test clears (DR-4 again). A request at the edge of a write to the held address needs a veto.
     - medium
     - The valid bit runs on the free clock: cleared in reset and while ``mbist_en`` is high, set by a read request, otherwise cleared by a write to the held address. A write at the same edge vetoes the hold (``bank_reader``). A write to the word of an access waiting out a stall is excluded by the window rule (DR-12), which the proof takes as its assumption.
     - ``make held-word-proof``; the bench's twelve runs and the held-word probe
   * - DR-42
     - The plan gated the three spare flip-flops on ``gyro_clk`` with the core reset, a crossing into a gate's enable with no synchronizer, which sign-off's crossing check fails.
     - medium
     - Each clock's spare gates take that clock's synchronized reset (``u_gyro_reset.reset`` on ``gyro_clk``).
     - sign-off ``crossings``
   * - DR-43
     - The spare groups have tie-low cells only, so tying a gate open needs a spare inverter. The nearest leaf net may lie below a new gate, and moving a clock pin changes the tree's sinks.
     - medium
     - A metal-only change moves the flip-flop's clock pin to a leaf net of the free tree (not below a gate) and takes its reset's high level from a spare inverter of the group; the ECO stage removes the wiring of a spare gate's branch left with no load.
     - ``make eco ECO_EDITS=tests/cases/eco_trial_flop/edits.json`` and ``make eco-compare-refuses`` on the release 1.2 layout; a gate tied open by a spare inverter in ``make eco-trial`` (run r35)
   * - DR-44
     - The gyro FIFO's word gates take their enable from ``gyro_in_tvalid``, a port, not from registers as the plan said.
     - low
     - Stated in the plan and the integration notes. The port arrives 9 ns into the 20 ns ``gyro_clk`` period and the gate's latch closes at the rising edge, so the enable has 11 ns less the gate's setup.
     - sign-off ``slack`` (gating checks) at both corners
   * - DR-45
     - The crossing constraints and the listed crossings find the FIFO's words by name (``u_gyro_fifo.storage``). A gate that renamed them would drop the constraint with a warning only.
     - low
     - The words keep the name ``storage``, in the netlist too.
     - sign-off ``crossings`` and ``exceptions``, which fail on a constraint that matches nothing
   * - DR-46
     - With the entry gates, a read in the cycle of a write returns the old entry only if the gated entry registers' new value reaches the read registers after their hold time. That is a hold path between a gated and a free branch, which the RTL assertion cannot see.
     - low
     - The hold paths from the entry registers into the read registers are reported at the fast corner.
     - sign-off ``slack`` (hold at the fast corner, every mode); the run record gives the worst such path
   * - DR-47
     - The rule rests on the SRAM's output holding while its read is disabled, and the plan cited only the behavioural model.
     - low
     - The kit's datasheet of the macro shows the output holding through a no-operation cycle (Timing Diagrams) and lists ``B_MEN`` low as no operation (Operation Tables).
     - the bench and the held-word probe run with the kit's model; the datasheet is the silicon's statement

Release 1.3 speed grade
-----------------------

A reviewer who had no part in the plan for the 120 MHz grade read its
section of the specification before the RTL changed, with release 1.2's
RTL, its routed layout timed at 8.333 ns, the kit's SRAM model and the bench
at 8.333 ns. The review found no fault in the solver loop's bound of 14
cycles, the register file's read timing (the old-entry hold of DR-46 keeps
0.191 ns at the fast corner, whatever the period), the held words and the
window rule, scan, the gyro crossing at 2.4 ``core_clk`` cycles a
``gyro_clk`` cycle (pointer and word paths 0.9 to 3.4 ns against the 8.0 ns
bounds) or the timeout's arithmetic. It confirmed that port A's shared pins
leave the macro's behaviour the same whichever pin set it selects, given
that the shared bus carries the bit mask and a write enable for each bank.

.. list-table:: Faults found in the plan of the 120 MHz grade
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-48
     - The plan closed the SRAM read with the read clock's lead alone, held at 0.32 to 0.42 ns on the tree's estimates with the capture registers at the mean. The read needs 0.36 ns (bank 3's capture register, already at its pin in release 1.2, misses by 0.402 ns with its clock 0.04 ns before the read clock), and routing moved the lead by up to 0.07 ns, so a lead of 0.32 ns could route to 0.25 ns and fail all 256 capture paths by 0.10 ns, while 0.42 ns could route to 0.49 ns against sign-off's 0.5 ns for macros on port paths.
     - high
     - The capture registers, on no port path, take the rest. Their leaves are brought 0.15 ns past the registers' mean, and the read clock keeps its lead of 0.38 ns, so the read has about 0.53 ns against its 0.36 ns. The capture registers' outputs had 2.2 ns to spare, and their scan inputs take hold repair.
     - sign-off ``clocks`` and ``slack`` in both configurations (run r36: the SRAM read keeps 0.169 ns at 120 MHz); the lead (0.353 to 0.416 ns) and the capture arrival (0.435 to 0.482 ns after the read clock) of each bank in the clock report (runs r34 and r36)
   * - DR-49
     - The plan's table left out six classes that release 1.2's layout also fails at 8.333 ns: the integrator's time difference into its multiplier (-0.110 ns, 15 endpoints), frame tag to group time (-0.093 ns), state to relative angle (-0.066 ns, 43 endpoints), the projections' dot products (-0.058 ns, the solver's own inside the loop), the product into the reciprocal's numerator (-0.021 ns) and stall into the bank readers (-0.012 ns). It also named the solver's reciprocal alone, though the mapper's fails by 0.584 ns.
     - medium
     - The table lists each class with its measure: synthesis at the grade's period and the flow's repair, and the synthesis constraint on both reciprocals.
     - ``make timing-report`` (func_120 sessions); sign-off ``slack`` in ``signoff/rsc_top_120.toml``
   * - DR-50
     - At 120 MHz ten row periods of 1024 pixels are 85.3 us, under the 100 us beat interval, so a sender at the limits holds the input for up to 41.7 us in each interval, about 5,000 pixels, against 24.6 us and 2,460 pixels at 100 MHz. Neither the plan nor the interface said so.
     - medium
     - The specification, the interface and the integration notes give the hold and the sender's limit that avoids it (interval and latency of 83 us or less).
     - not run: the locked bench cannot pace a gyro by time (DR-51); the figures rest on the arithmetic
   * - DR-51
     - The locked bench counts the gyro's limits in cycles (10,000 between beats, 10 for the crossing) and paces its gyro by the pixels read, so ``counter_wrap`` gives 9,998 cycles and 0.985 pixels a cycle at both periods, beats 83.2 us apart at 8.333 ns. A sender at 100 us (12,000 cycles) would fail the bench's own check, so no run at 8.333 ns exercises the grade's microsecond rules, and the project's probes ran at 10 ns only.
     - medium
     - Stated in the specification. The bench is locked, so no time-paced case is added. The probes run at 8.333 ns as well.
     - the twelve runs, the extra bench and the probes at 8.333 ns (run r36); the microsecond rules rest on the plan's figures
   * - DR-52
     - ``pixel_out_tready``, with its 5.5 ns budget, reaches the output stage's load enable, read pointer and fill count before any register, and had 0.20 ns at 8.333 ns in release 1.2's layout. The plan gave the outputs only.
     - low
     - Listed in the table. The output stage stays at the east edge.
     - sign-off ``slack`` in both configurations; ``make timing-report`` in run r36: +0.352 ns at 8.333 ns, the worst input-to-register path
   * - DR-53
     - Gating ``mbist_sel`` with ``mbist_en`` adds a gate to memory test's worst path, which had 0.255 ns at 10 ns in release 1.2's layout.
     - low
     - The memory-test paths keep their 5.0 ns budgets, and the plan states what the early read clock takes from them.
     - sign-off ``slack`` in memory test in both configurations: 0.967 ns at 10 ns in run r36, the worst path from the BIST inputs into the SRAMs
   * - DR-54
     - The interface and the specification gave ``core_clk`` and the gyro timeout at 100 MHz only (163.84 us), which is 136.5 us at 120 MHz.
     - low
     - The interface, the specification and the integration notes give both grades.
     - read again after the change

Release 1.4 area and outline
----------------------------

A reviewer who had no part in the plan for release 1.4 read its sections on
the area, the outline, the floorplan, the spare cells, the power grid, the
routing and the SRAM read at 120 MHz, with the requirements alone, after
the trial layouts of runs r38 and r39 and before any of release 1.4's
changes landed. The review found no fault in the outline's arithmetic (gap
290.0 um, channel 559.0 um, the keep-out of 619.39 x 580.61 um clear of
the east slot's south end, 52% by the rule and the 52% rule as the bound
that binds), the route through the south gap (604 tracks a layer against
the buses), the spare groups' coverage rule and ties in the new outline,
the register file's arithmetic (640 registers, sat16(-h10) equal to
sat16(-az) at -32768 too, one cycle per read port) or the delay-cell rule.

.. list-table:: Faults found in the plan of release 1.4
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-55
     - The ECO stage's clock trim accepted a bank whose capture registers come 0.36 ns after its read clock on its own extraction. On release 1.3's figures (0.53 ns of gap for 0.169 ns of slack) zero slack lies at 0.361 ns, so a bank at exactly 0.36 ns passes the stage and fails sign-off at 120 MHz, and the hold repair and routes after the trim move arrivals by up to 0.1 ns.
     - high
     - The gap rule goes. The final stage, on the slow corner's wires scaled as sign-off scales them, fails unless every mode keeps 0.05 ns of setup (``FINAL_SETUP_LEAST``), which covers the SRAM read after every change of the stage; the trim keeps its check of the lead at 0.48 ns.
     - the final stage's slack (fails on ``tests/cases/final_slack_short.tsv``); sign-off ``slack`` at 120 MHz in run r40
   * - DR-56
     - The read's budget did not add up: the derated clock-to-output quoted as 7.88 ns, and the terms given (clock-to-output, setup, uncertainty) summed to 0.20 to 0.30 ns against the 0.36 ns required, with run r39's bank 3 at a gap of 0.32 ns reported as passing by 0.072 ns.
     - medium
     - The budget is derived from run r39's reported path: 7.82 ns derated clock-to-output, 0.32 ns setup, 0.3 ns uncertainty and 0.05 ns of reconvergence credit need 0.06 ns of derated gap, about 0.25 ns undrated with 5% derates on some 2 ns of tree on each side.
     - run r39's path report; sign-off ``slack`` at 120 MHz
   * - DR-57
     - The power section gave the block the whole 3% of 1.08 V per rail and spoke of "its share" without a figure, though the chip's grid drop adds to the block's.
     - high
     - The plan states the split that the integration notes give: 1% (10.8 mV) for the block and 2% for the chip's grid down to the TopMetal1 straps. Sign-off's locked limit stays at 3%, which the project cannot tighten in its own configuration (sign-off refuses a second value), so the block's share is read from sign-off's figure.
     - sign-off ``ir`` in run r40, its figure against the 1% share
   * - DR-58
     - The TopMetal1 straps' clearance was quoted as 12.4 um, the figure of a 45 um mouth; with the 60 um mouth a strap at 12.4 um clearance would stand 1 um from the mouth's west edge.
     - medium
     - ``floorplan.py`` takes the mouth's reach from the settings and keeps 14.5 um from every slot, gap and mouth edge in release 1.4's outline; the plan quotes that.
     - ``floorplan.py derive``; the floorplan geometry of run r40
   * - DR-59
     - With clusters of up to 8 registers, most clock leaves are full, so a spare flip-flop can seldom take its clock from a leaf net with room under the fanout limit, the first way that the plan gives. Release 1.3's trial ran on leaves of 3.
     - medium
     - Tying the region's clock gate open (``make eco-trial``) is the route for a spare flip-flop; a leaf with room is used only where one lies within reach. The trial runs again on release 1.4's layout.
     - ``make eco-trial`` on release 1.4's layout (run r40)
   * - DR-60
     - The lanes' height of 34.02 um was called three gcell rows; with 7.2 um gcells that is 4.7, and 34.02 um is nine cell rows.
     - low
     - Given in cell rows.
     - read again after the change
   * - DR-61
     - The hold cells by stage summed to 459 of 461, and release 1.3's tree was given as 2,800, 2,900 and 2,914 cells.
     - low
     - Corrected from ``make area-report`` on run r36 (placement 2, tree 34, global route 399, ECO 26; tree 2,914 cells).
     - read again after the change
   * - DR-62
     - The size section still gave release 1.0's synthesized counts (43,502) though release 1.4 freezes at 37,957, and the register file's 640 registers explain only part of the difference.
     - low
     - The table gives release 1.0's and release 1.4's counts by unit and names what changed between them (release 1.2's clock gates, release 1.3's synthesis, release 1.4's register file).
     - read again after the change
   * - DR-63
     - The hand-off sheet names eight coefficients for each register-file entry, and release 1.4 stores five; the plan did not record the departure. The proof against release 1.3 compares entries written since the start, and a read of an entry never written returns 1.0 in h00 and h11 where release 1.3 returned its start value.
     - low
     - Recorded here: the file still returns eight coefficients on every port, one cycle after the address, and three of them are formed at the read ports from what the integrator always writes. Reads of entries never written feed no output (the register-file probe's unwritten reads end in no bench difference), and the proof's scope is stated in the Makefile.
     - ``make pose-file-proof``; ``make regfile-probe`` in every bench run at both periods
   * - DR-64
     - "3% of the period, or 0.5 ns" for sign-off's macro clock allowance read as the smaller, which at 8.333 ns (0.25 ns) would fail the 0.38 ns lead itself.
     - low
     - Written as the larger of the two.
     - read again after the change

Release 1.5 clock tree
----------------------

A reviewer who had no part in the plan read its section on the clock tree,
with the sections that it rests on and the requirements alone, after run
r52 had built the tree and before sign-off of it. The review found no
fault in hold at the fast corner on the ports and SRAM pins (the port
budgets count from the mean, so both ends of each check move together),
in the 120 MHz SRAM read (about 0.29 ns over its need where a bank's
capture registers part from its read clock at a hub), in the on-chip
variation on the uncommon part (0.08 to 0.15 ns by where two clocks part,
against up to 0.23 ns on release 1.4.1's tree), in the gate copies'
enables, test enable and reset, in hold in scan shift, in IR drop at the
trunk's drivers (about 3 mV) or in the count of taps and gates. Items
CT-1 to CT-11 are still open where the last column says so.

.. list-table:: Faults found in the clock tree's plan
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT-1
     - A gate copy is ``sg13g2_slgcp_1``, drive 1, and the plan had it drive up to eight leaf buffers, about 0.1 pF, for 0.5 to 1 ns of slew at the slow corner; or the builder adds a buffer behind it and the gated branch is a level deeper.
     - high
     - None needed for slew: the builder puts a buffer behind every copy, and no copy's output is among the tree's slowest pins (r52). The plan now says so. The extra level stands; a copy one level higher with its own sized buffer is not yet tried.
     - run r52's slews at every tree pin at the slow corner; sign-off's electrical check in run r54 (28 of 28)
   * - CT-2
     - The plan bounds slew only at the taps' loads. The root's 1,550 um wire to the hubs gives about 0.28 ns of slew at their inputs.
     - high
     - The root's wire runs at four times the width: 0.211 ns at the hubs' inputs at the slow corner, from 0.291 ns (r52).
     - runs r52 and r55; sign-off's electrical check in runs r54 and r57
   * - CT-3
     - The tree and the ECO trim hold 0.22 ns at the slow corner, and the plan quotes sign-off's 150 ps at the typical corner, while the requirements want a clock-path slew limit met at the slow corner at every pin.
     - medium
     - No change: the constraints set no ``set_max_transition -clock_path``, so the requirement's own measurement does not apply, and sign-off checks every clock pin.
     - sign-off's electrical check in every run
   * - CT-4
     - The route margin passed at 8% and overflowed at 10% by one track in release 1.4.1; the trunk's double-width, double-spaced wires take three tracks where a clock wire took one.
     - medium
     - None needed: with the trunk, the global route has no overflow with every cut 5%, 8% and 10% deeper on run r54's layout, where release 1.4.1 overflowed at 10%, and none at 5% on run r55's. The slits between a strip's macros are full, though, and repairs after routing that reach them run over capacity (run r55).
     - ``make route-margin`` on runs r54's (final DEF 647ede8d) and r55's layouts
   * - CT-5
     - 512 registers need the tap and two levels of eight, yet the table gave four builder levels below the tap; levels 4 and 5 drive only one or two cells each, set by the 250 um cluster limit.
     - low
     - Text corrected, and the builder's slew aim raised from its own 84 ps to 0.20 ns at the slow corner with its larger sizes barred: registers now stand 7 to 9 cells below the pin against 7 to 10. A tap that drives level 6 directly is not yet tried.
     - runs r52 and r55
   * - CT-6
     - "3,100 um from the pin to the west end" does not add up along the trunk, and the mouth of the south gap is a placement blockage.
     - low
     - Text corrected: the hubs stand on the channel's centre line above the gap, and the distances are given along the trunk.
     - read again after the change
   * - CT-7
     - The clock report has no target for port A's clock pins, which are on memory-test port paths, and holds skew at the slow corner only.
     - low
     - Open: port A's offset on the mean and the fast corner's skew are reported but not yet held to a bound.
     - open
   * - CT-8
     - The plan does not say whether the ECO stage sizes the taps before or after the read clock trim and hold repair.
     - low
     - Text added: the ECO stage sizes the taps, then trims the read and capture clocks, then repairs hold, setup and hold again, and the final table times hold in every mode.
     - the ECO stage's log order in run r52
   * - CT-9
     - The spare cells' section still describes one tree for each spare gate, the gates table gives 128 registers for each register-file entry, and the columns count 5,864 registers against 5,848 flip-flops.
     - low
     - The 16 more are the write gates' macro clock pins, counted with the gates' loads; text corrected. The spare cells' and the gates' tables are to be brought in line.
     - read again after the change; open for the two tables
   * - CT-10
     - The resets table says ``core_rst_n`` clears every core-domain register, but six gate groups have no reset in their enable, 1,475 registers.
     - low
     - Open: the table is to name the registers that keep their value through reset.
     - four-state reset run (``make xcheck``); open for the text
   * - CT-11
     - The plan compares switched capacitance as if every net switched; the gated branches' upper levels now run in every cycle, so the power rise is not measured.
     - low
     - Measured: the clock tree draws 11.87 mW in run r54 and 9.03 mW in run r55 against 7.95 mW in release 1.4.1, at the workload's activity. Open against the 7.0 mW goal (``signoff/pending``).
     - ``make power-split`` on runs r54 and r57

Release 1.6 gyro lag rules
--------------------------

Release 1.5 broke the promise that a sender within the rules never makes a
pose fall back, in two cases (LQ-1 and LQ-2 below), which the stream
testbench reproduces. After the RTL change a reader who had no part in it
read the specification's Gyro integration and Lagging stream sections with
the requirements alone and worked cases through them. The review found no
fault in the budgets (the 12,510-cycle sum, 15,012 at 120 MHz, the
17-cycle group and the 16,386-cycle fallback).

.. list-table:: Faults found in the gyro lag rules
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LQ-1
     - A 32 kHz gyro within the rules queues about 4,500 samples during a 140.7 ms pause between frames. The integrator takes them at one every six cycles, the line buffers fill about 4,100 cycles into frame 1, and in the lag wait only the first beat cleared the count, so group 0 fell back with about 1,090 samples still ahead of its covering beat, and the whole frame after it.
     - high
     - The integrator notes a backlog that queued while it could take no beat. A backlog's beat taken six cycles after the one before, with the previous delta over 3/64 of a row time, runs ahead of the rows and clears the count in a lag wait.
     - ``make stream-bench`` (``gyro_pause_queue``, ``gyro_pause_short``); extra bench ``gyro_pause_short``; fault ``lag_queue_not_cleared``; run r60
   * - LQ-2
     - After a lag fallback the sender stops, the gyro is reset and a new stream within the rules starts. ``lag_beat_seen`` survived the reset, so frame 1's group 0 fell back on the first new beat and 6,156 of 6,336 pixels were wrong.
     - high
     - The integrator's restart clears ``lag_beat_seen``, so the first new beat clears the count.
     - ``make stream-bench`` (``gyro_reset_lag``); extra bench; fault ``lag_kept_over_restart``; run r60
   * - LR-1
     - Read literally, row 0 of a frame that has not started waits for its pose during vertical blanking, which would make every blanking a lag wait in which the first beat alone clears the count.
     - high as written
     - Text: a row waits only once the input has taken its frame's start. The RTL already requires ``frame_valid`` of the row's frame.
     - read again after the change; ``gyro_pause_queue`` (a 140.7 ms blanking without a fallback)
   * - LR-2
     - A sender at 3/64 of a row time a beat (61 ns at 128-pixel rows) lets the integrator take a group's two row times in 263 cycles, against 256 for the rows, so the queue and the input hold grow without end.
     - medium
     - The sender's rule is now more than a sixteenth of a row time (203 cycles a group). The block's own test stays at 3/64, which every sender within the rules passes.
     - read again after the change; the case generator refuses a beat under the rule
   * - LR-3
     - The row's bound of 4 x 16,386 cycles left out that each lag wait's first beat can come up to 16,384 cycles after the count's restart.
     - medium
     - Text: four lag waits of up to 32,770 cycles, 131,080 cycles, plus the input's flow and the backlog.
     - the lag probe holds each lag wait from its reference beat; the row's whole bound is not measured
   * - LR-4
     - After a gyro restart from the lag state the count stays at 16,384 until the new stream's first beat, so a pose that a row waits for before it falls back at once.
     - medium
     - Release 1.6.1: the restart also clears the count while ``lag_beat_seen`` is set, so the new stream's rows wait for its first beat. With a legal stream before the reset the count still runs across it from the last beat.
     - ``make stream-bench`` (``gyro_reset_late``, 5,633 of 5,920 pixels of frame 1 wrong on release 1.6's RTL); extra bench; fault ``lag_count_kept_over_restart``; run r66
   * - LR-5
     - A lagging sender that offers a beat every 6.1 cycles keeps a blanking's backlog from ever emptying, so its beats restart the count for 1.2 million cycles.
     - medium
     - Text: a backlog lasts until the FIFO first runs empty, 6 B p / (p - 6) cycles, and without end for a sender at one beat every six cycles or faster. Such a sender is outside the rule on beat length.
     - read again after the change
   * - LR-6
     - A lag wait's late first beat loses to the fallback only if the integrator checks in the next cycle; later the beat is taken.
     - low
     - Text corrected.
     - read again after the change
   * - LR-7
     - When a covering beat ends the lag state, the count stays at 16,384 until the next beat, so the poses that rows wait for before it fall back at once.
     - low
     - None in release 1.6, which changes nothing else in the lag logic; the text states it.
     - open
   * - LR-8
     - The text let a new stream's first beat be taken on the old time base while the integrator formed covered groups before its restart.
     - low
     - None in the RTL, whose ``beat_ready`` is low while the restart is pending; the text now says so.
     - ``make restart-probe``
   * - LR-9
     - After a covering beat clears ``lag_beat_seen``, the count stays at 16,384 until the next beat. A gyro reset in that window found the note low, so the restart left the count at its limit and the new stream's first rows fell back until its first beat.
     - medium
     - Release 1.6.2: ``lag_count_held`` is set while the note and the timeout hold together and is cleared with the count, and the restart also clears the count while it is set. A timeout reached without the note still runs on over a restart.
     - ``make stream-bench`` (``gyro_reset_covered``, 6,096 of 6,336 pixels of frame 1 wrong on release 1.6.1's RTL; ``gyro_reset_cleared``); extra bench; faults ``lag_count_mark_dropped`` and ``lag_count_mark_kept``; run r69
