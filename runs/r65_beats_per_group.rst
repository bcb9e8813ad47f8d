Run r65: gyro beats a group at one pixel a cycle
================================================

The throughput rule of the specification asks for a source that is always
valid, a sink that is always ready and poses that are written before the
rows need them. It gives no limit on the gyro stream. This run measured how
many beats a two-row group may take, with the gyro stream ahead of the rows,
before the output loses cycles, and traced the cause in the RTL. It ran on
commit 59ef72d, whose RTL is release 1.6's, with the locked testbench's
workload run. No RTL, bench, case or model file was changed.

Runs
----

``runs/r65/beats_per_group.py`` writes each case into ``build/r65`` with the
case generator's functions and the reference model, and runs the workload
through ``runs/r65/sim.mk``, which takes the simulator command from the
Makefile with ``THREADS=1``. A case holds two frames of W x 64 pixels with
a packet before each, and ``row_time`` is W. The gyro stream has one beat
up to the first frame's start, then exactly B beats in every group, whose
end times split the group's two row times as evenly as whole units allow,
at constant rates of (24, -16, 40), and one beat past the last group. The
bench offers every beat from reset on, so the sender queues behind the FIFO
and gyro time runs ahead of the rows. The second frame is the one measured.

The bench takes ``rsc_top`` with its own ``ENTRIES`` of 12, so the runs at
16 (and at 14) used a copy of the RTL under ``build/r65`` whose default is
changed. Every run checked all its output beats against the model. Below
0.999 pixels a cycle the bench fails on the throughput check, and the
script counts such a run only when no other error is reported.

B ran from 1 to 31 at W of 128, 144, 160, 192 and 256 at both depths, and
again at 128 with ``row_time`` 1,529 and at 192 with ``row_time`` 768.
Single points at 272, 288 and 1024 with ``row_time`` 1,529 tested the limit
beyond that range, and ``ENTRIES`` 14 ran at the largest B and the next at
the five widths. With ``row_time`` equal to W, some beats of the groups of
29 to 31 beats at 128 and 144, 30 and 31 at 160 and 192, and 31 at 256
break the sender's rule ``16 x delta > row_time``. All of those points lie
beyond the limit.

Results
-------

Every B up to the limit gave 1.000000 pixels a cycle, and every B above it
less than 0.999, so the figure drops in one step. The largest B was the
same at 12, 14 and 16 entries. The two row times at 128 and at 192 gave the
same cycle count at every B, so the limit counts cycles, not gyro time.

.. table:: Largest B at 0.999 pixels a cycle or more, and the figure at B + 1 (cycles of the frame), run r65

   ======  ============  =========  ==============  ===================  ===================
   W       ``row_time``  Largest B  (W - 88) / 6    B + 1 at 12          B + 1 at 16
   ======  ============  =========  ==============  ===================  ===================
   128     128, 1,529    6          6               0.886388 (9,242)     0.905994 (9,042)
   144     144           9          9               0.894063 (10,308)    0.912475 (10,100)
   160     160           12         12              0.900299 (11,374)    0.917727 (11,158)
   192     192, 768      17         17              0.918386 (13,380)    0.932888 (13,172)
   256     256           28         28              0.935267 (17,518)    0.946943 (17,302)
   272     1,529         30         30              0.943114 (18,458)    0.953445 (18,258)
   288     1,529         31         33              not run              not run
   1024    1,529         31         156             not run              not run
   ======  ============  =========  ==============  ===================  ===================

At 288 and 1024 only B = 31, the most that the sender's rules allow, was
run. Above the limit each further beat adds 126 cycles to a frame of 64
rows at 12 entries and 102 at 16, six cycles for each of 21 and 17 late
rows. The seven-beat frame of 128 x 64 shows it in the log:

.. code-block:: text

   last frame: 8192 transfers in 9242 cycles
   FIGURE pixels_per_cycle 0.886388
   FIGURE cycles 9242
   ERROR at 202945.0 ns (cycle 20294): throughput 0.886388 pixels per cycle is below 0.999

Frames of 128 x 88 with ``row_time`` 1,529 and beats of 306 to 612 units
(drawn by the generator's ``walk``, seeds 1, 2 and 3) put 5 to 10 beats in
a group. Their 11,264 pixels took 12,320, 12,288 and 12,020 cycles at 12
entries, and 12,170, 12,088 and 11,920 at 16. The count depends on the
draw, because each group over six beats delays its row.

Cause
-----

``runs/r65/row_trace.py`` reruns a case with ``runs/r65/row_trace_probe.sv``
bound into ``rsc_top`` and times every second row of the measured frame
from the retirement of the row two before it. The group limit lets the
integrator start the newest group that row v needs only when row v - 2
retires, and row v is issued only once that group is written. Row v - 1
is in flight meanwhile. Every traced row of every point at both depths
gave the same chain:

.. table:: Cycles from the retirement R of row v - 2, run r65's trace

   ==========================================  ================  ==============================================
   Event                                       Cycle             Made of
   ==========================================  ================  ==============================================
   Integrator takes the group's first beat     R + 3             flight list, oldest needed row, group limit
   Group written                               R + 13 + 6 B      six cycles a beat, one CHECK, nine COMPUTE
   Row v issued                                R + 14 + 6 B      ``groups_written``, then ``poses_ready``
   Second anchor of row v mapped               R + 82 + 6 B      intake and start stages, up to two cycles'
                                                                 wait for a loop position, four 12-cycle
                                                                 iterations, three cycles behind the first
                                                                 anchor, 11 cycles in the mapper
   Anchor FIFO shows two anchors               R + 83 + 6 B      count register
   Pair sequencer ends row v - 1               R + W - 5         W cycles after it ended row v - 2, whose
                                                                 retirement flag came five cycles after that
   ==========================================  ================  ==============================================

The resampler starts a row that follows another without a break on two
anchors. Row v therefore keeps the rate only while
``R + 83 + 6 B <= R + W - 5``, that is ``6 B + 88 <= W``. Otherwise the
pair sequencer goes idle, and a row that starts from idle waits for six
anchors, the solver's next group of four, so its first pixel comes 48
cycles plus the miss after the last pixel of row v - 1 (50 to 54 cycles in
the traces). The solver's loop phase moved the second anchor's mapping two
cycles earlier on rows 1 and 13 at 128 pixels (row 1 alone at 16 entries),
and the limit takes the later time. At
the limit the slack was 0 cycles at 160 and 256, 2 at 144 and 192, and 4
at 128. Row 13 at 160 pixels, with 12 and with 13 beats a group:

.. code-block:: text

   trace:   v  O-R  beats  P-O  I-P  M-I  E-R  slack    c  F-L-1
   trace:  13    3     12   82    1   68  155      0   88      0
   trace:  13    3     13   88    1   68  155     -6   88     54

The late rows are rows 13 to 51 at 12 entries and 17 to 47 at 16, every
second one, and row 1 of the frame that follows another. A deeper file has
fewer such rows and loses less beyond the limit, but the limit itself does
not change with ``ENTRIES``.

Limit
-----

With the gyro ahead of the rows, the source always valid and the sink
always ready, a frame keeps one pixel a cycle exactly while no group takes
more than ``(W - 88) / 6`` beats, rounded down. That is 6 beats at 128
pixels a row, 17 at 192 and 28 at 256. It held at every point of the sweep,
above and below the limit. From W = 288 on it lies above the 31 beats that
the sender's rule allows, so every sender within the rules keeps the rate.

Not measured
------------

Output stalls and input gaps, a sender whose beats arrive in real time
rather than ahead, groups of uneven length other than the random frames
above, frames taller than 88 rows, the 120 MHz grade (8.333 ns), and a
netlist were not run. ``ENTRIES`` 14 ran only at the edge of the limit. The
limit rests on the traced chain, and a state that delays the solver's
intake (for example after a stall) was not traced.
