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
     - The fallback also fires once the frame's last row is written or the input has been idle for 2,048 cycles.
     - bench run ``gyro_ahead_stop``, in which the gyro stops twice and the frames complete after the timeout's fallback
   * - DR-7
     - The locked cell count is 64,000, twice the plan.
     - high
     - None. The figure is a ceiling, because synthesis settings alone move the count by half; the plan's 32,000 is held by the first synthesis and the ENTRIES rule.
     - synthesis record in runs/ with cells per unit against the plan
   * - DR-8
     - The 52% rule divides by the core less the keep- out, and sign-off's figure by the whole core (49.1% on the same die).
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
     - The packet carries ``frame_period``,    b which advances ``frame_start`` for a frame without a packet.
     - ench runs with several frames after one packet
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
     - Still open. The fallback waits only for a pose that the next output row needs, but its triggers are the input's state, not the time since the last gyro beat. The planned fix starts the fallback only after no beat has come for longer than the longest beat interval. The extrapolation adds nothing to the integrator's time or angles, so a late beat is not counted twice.
     - bench runs ``gyro_ahead_stop`` (beats late by 4,000 and 6,000 cycles, two stops and restarts) and ``counter_wrap`` (beats 99.84 us apart, on time)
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
