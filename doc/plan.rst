WAVELET-RSC specification
=========================

WAVELET-RSC removes the row-by-row skew of a rolling-shutter mono sensor.
It takes an 8-bit pixel stream of up to 1024 x 768 pixels and a gyro stream,
and writes out each frame as if every row had been exposed at the time of the
frame's first row. It delivers one output pixel per ``core_clk`` cycle, which
is 100 Mpx/s at 100 MHz. The block is ``rsc_top``, hardened flat on IHP SG13G2
with about 38,000 standard cells at synthesis (the hand-off sheet's
estimate was 32,000, see Size) and eight two-port SRAMs. The ports and what you see at them are
in `the interface <interface.rst>`_.

Data flow
---------

Pixels enter on the west edge and are packed four to a word into eight line
buffers, which hold the newest 32 source rows. The gyro integrator turns the
gyro samples into one homography per two-row group and writes it into the
row-pose register file. For every 16th output pixel (an anchor), the row-time
solver finds the source row whose exposure time matches the point that the
output pixel maps to. The column mapper turns that row into a source column,
positions between anchors are interpolated, and the bilinear resampler filters
a 2x2 source neighbourhood into the output pixel.

.. table:: Units

   ============================  ==============================================================
   Unit                          Modules
   ============================  ==============================================================
   Input packer, configuration   ``pixel_input``, ``config_decoder``
   Gyro FIFO and integrator      ``gyro_fifo``, ``gyro_integrator``
   Row-pose register file        ``pose_file``
   Row-time solver               ``row_time_solver`` with ``pose_projection`` and ``reciprocal``
   Mapper and resampler          ``column_mapper`` with ``pose_projection`` and ``reciprocal``,
                                 ``bilinear_resampler``
   Output stage                  ``pixel_output``
   Line buffers, sequencing      ``line_buffer``, ``frame_control``
   ============================  ==============================================================

Leaf wrappers hold every kit cell: ``sram_2p_1024x32``
(RM_IHPSG13_2P_1024x32_c2_bm_bist), ``clock_gate`` (sg13g2_slgcp_1),
``sync_2ff`` and ``reset_sync``.

The parameter ``ENTRIES`` sets the register-file depth. The even values
12, 14 and 16 are supported. The throughput does not depend on them, since
the limit on a group's gyro beats (see `Throughput`_) is the same at each
(run r65). A deeper file leaves the line
buffers less room to run ahead of the rows in flight, so a late gyro stream
holds the input longer (see the input hold table under `Gyro integration`_).
With an odd value, a frame of odd height leaves a gap of one row at the
frame's end, so odd values are not supported. It is set to bring
the synthesized cell count nearest the estimate of about 32,000. Synthesis
stays above that count at every supported depth, so the block uses 12, which
gives a correction window of 20 rows (the output row, 10 rows above it and 9
below).

Size
----

The cell counts of the hand-off sheet are estimates. The plan below replaces
them with the synthesized counts of the design as built, by unit, with the
reason where a unit is larger. Synthesis keeps the units apart, so each
count is read from its report. The shared ``pose_projection`` is counted in
the unit that holds it.

.. table:: Cells by unit

   ============================  ========  ===========  ===========  =========================================
   Unit                          Estimate  Release 1.0  Release 1.4  Reason for a unit over its estimate
   ============================  ========  ===========  ===========  =========================================
   Input packer, configuration   2,000     3,066        2,223        the 22-byte packet shadow and two
                                                                     configuration banks, one for the frame
                                                                     in the pipeline and one for the next
                                                                     (review item DR-2)
   Gyro FIFO and integrator      4,500     6,266        5,484        the 32-bit angles and their group-0
                                                                     base for three axes, the 17-bit shared
                                                                     multiplier, the FIFO's 256 bits of
                                                                     storage and the reset synchronizers
                                                                     (counted with the top level's glue)
   Row-pose register file        13,000    8,419        4,021        under: 12 entries, not 16, and from
                                                                     release 1.4 five stored coefficients
                                                                     of eight
   Row-time solver               7,000     9,848        9,859        four anchors in flight in the loop, two
                                                                     multipliers for the dot products and one
                                                                     for the reciprocal, the interpolation of
                                                                     five coefficients from two poses
   Mapper and resampler          4,500     13,243       13,640       the mapper repeats one solver iteration
                                                                     (interpolation, dot products, reciprocal)
                                                                     to turn the converged row into a column,
                                                                     and keeps a 12-entry anchor FIFO; the
                                                                     resampler steers eight banks' words
   Output stage                  1,000     444          443          under
   Line buffers, sequencing      --        2,216        2,287        the row and group counts, the windows of
                                                                     the rows in flight and the bank steering,
                                                                     which the estimate did not list
   Total                         32,000    43,502       37,957
   ============================  ========  ===========  ===========  =========================================

Release 1.0's counts are those of its final RTL (run r14), release 1.4's
those of its frozen RTL. Between them, release 1.2's clock gates took the
multiplexers of the enabled registers (43,482 to 39,038 cells, run r28),
release 1.3's synthesis at 8.333 ns added 378 (39,416, run r36), and
release 1.4's register-file change took 1,459, 1,367 of them in the file
itself and 640 of those registers. The locked ceiling
of the sign-off limits, 64,000 cells, holds the total with room to spare.
Layout adds the clock tree, repairs, hold and antenna cells and scan, and
the sign-off command counts those separately.

Frame format
------------

A frame has a width ``W`` and a height ``H`` in pixels.

* ``W`` is a multiple of 16 from 128 to 1024.
* ``H`` is from 32 to 768.

A configuration packet that names other sizes is discarded. Rows and columns
are numbered from 0 at the top left.

Number formats
--------------

.. table:: Formats

   ================  =====================  =====================================
   Quantity          Format                 Meaning
   ================  =====================  =====================================
   Position          signed 12.4, 16 bits   pixels; a row position is also a row
                                            time, because row r is read at
                                            ``frame_start + r x row_time``
   Normalized coord  signed Q3.13, 16 bits  (position - principal point) / 512;
                                            the bits of a 12.4 difference
   Coefficient       signed Q2.14, 16 bits  homography entry
   Focal length      unsigned Q4.12         focal length in pixels / 512
   Inverse focal     unsigned Q2.14         512 / focal length in pixels
   Gyro rate         signed 16 bits         2^-28 rad per gyro time unit
   Gyro delta        unsigned 16 bits       gyro time units
   Row time          unsigned 16 bits       gyro time units per row
   Gyro time         unsigned 32 bits       running sum of deltas, wraps
   Angle             signed 32 bits         2^-28 rad, wraps
   ================  =====================  =====================================

Below, ``x >>> n`` is an arithmetic shift right (rounding towards minus
infinity), ``sat16`` saturates to a signed 16-bit value and ``satN`` to a
signed N-bit value. Products and sums are exact unless a shift or saturation
is shown.

Configuration
-------------

A configuration packet is a run of 22 beats on the pixel input with
``pixel_in_tuser[1]`` set on each beat and ``pixel_in_tlast`` on the last. It
carries one byte a beat, least significant byte first.

.. table:: Configuration packet

   =======  ================  ===========  ================
   Bytes    Field             Format       Reset value
   =======  ================  ===========  ================
   0-1      ``width``         unsigned     1024
   2-3      ``height``        unsigned     768
   4-5      ``cx``            signed 12.4  512.0 (0x2000)
   6-7      ``cy``            signed 12.4  384.0 (0x1800)
   8-9      ``focal``         Q4.12        1.0 (0x1000)
   10-11    ``inv_focal``     Q2.14        1.0 (0x4000)
   12-13    ``row_time``      unsigned     0
   14-17    ``frame_start``   gyro time    0
   18-21    ``frame_period``  gyro time    0
   =======  ================  ===========  ================

``frame_start`` is the gyro-to-frame offset: the gyro time at which row 0 of
the next frame is read. A packet takes effect at the next start of frame. A
frame that starts without a new packet keeps the previous frame's fields and
takes ``frame_start`` plus ``frame_period`` (modulo 2^32) as its own start.
A packet is discarded when ``tlast`` does not come on its 22nd beat, when a
start of frame cuts it short, or when its size is outside the supported
range. A packet without ``tlast`` on its 22nd beat is discarded up to and
including the beat that carries its ``tlast``, or up to an accepted start of
frame, whichever comes first, and the configuration beats after that start
of frame begin a new packet. Pixel beats between a packet's bytes do not
affect it. The last complete packet before a start of frame wins.

Gyro integration
----------------

Each gyro beat carries three rates and the time since the previous beat, so
beat ``i`` ends at gyro time ``T(i) = T(i-1) + delta(i)``, and its rates hold
from ``T(i-1)`` to ``T(i)``. Gyro time and angles start at 0 at core reset,
and until the first beat the integrator holds a beat that ends at time 0 with
all rates 0. A gyro reset alone flushes the FIFO, which can drop beats, so the
integrator restarts gyro time at 0 once for each gyro reset, in the first
cycle after the synchronized reset rises in which it is neither taking a beat
nor forming a pose (at once when it has no group to form, so the next frame
lies on the new time base). From the synchronized reset until the restart
it takes no beat, so every beat of the new stream counts on the new time
base. It keeps the angles at the
start of its current beat, ``A(i-1)``, so the rotation of that beat is
dropped with the FIFO's beats. Its current beat is then one that ends at
time 0 with all rates 0. While the reset is held, the integrator runs as with
a stopped stream, so poses fall back after the gyro timeout. The restart
also ends the state that follows a lag fallback (see `Lagging stream`_).

The sender restarts its own time count with the reset and sends a
configuration packet whose ``frame_start`` counts from it. The groups of a
frame whose start the input took before the restart lie on the old time
base, which the new beats never reach. Those formed before the restart use
the old beats. The rest are formed at once from the held angles, without
waiting for a beat, and the frame then shows no rotation after the restart.

A core reset restarts gyro time as well, and the FIFO's beats are dropped.
The sender must then start its time count again before the next packet, for
example by asserting ``gyro_rst_n`` together with or after ``core_rst_n``.

The integrator keeps the angle ``A(i) = A(i-1) + rate(i) x delta(i)`` for each
axis, modulo 2^32. The angle at time ``t`` inside beat ``i`` is

    ``theta(t) = A(i-1) + rate(i) x d``, with ``d = t - T(i-1)`` taken as a
    signed 32-bit difference and clamped to 0..65535.

Group ``g`` of a frame covers rows ``2g`` and ``2g+1`` and takes its pose at
``t(g) = frame_start + 2 x g x row_time`` (modulo 2^32). The integrator uses
the first beat whose end time is at or after ``t(g)``, comparing with the
32-bit difference taken as signed. A frame has ``(H + 1) / 2`` groups
(rounded down). The integrator forms the groups of one frame after another,
each with its own frame's configuration bank, and starts on a frame only
after the last group of the frame before it has been written and the input
has taken that frame's start.

For each group the angles relative to group 0 of the same frame are

    ``a = sat16((theta(t(g)) - theta(t(0))) >>> 14)`` (Q2.14 radians),

one for each axis, x, y and z. The homography, which maps a normalized output
point to a normalized source point, is then

.. table:: Pose coefficients

   ===========  ==========================================
   Coefficient  Value
   ===========  ==========================================
   h00, h11     1.0 (16384)
   h01          ``sat16(-az)``
   h10          ``az``
   h02          ``sat16((focal x ay) >>> 12)``
   h12          ``sat16((-(focal x ax)) >>> 12)``
   h20          ``sat16((-(inv_focal x ay)) >>> 14)``
   h21          ``sat16((inv_focal x ax) >>> 14)``
   ===========  ==========================================

and h22 is 1. All products go through one shared multiplier.

When no beat has reached ``t(g)`` and the FIFO is empty, the integrator
waits. Whether it falls back depends on the gyro stream and on the next
output row, not on the input, and the input waits too once the line buffers
fill. The gyro sender must meet these rules:

* Beats are offered at most 100 us apart, which any gyro that samples at
  10 kHz or faster meets, and each beat at most 25 us after its end time.
* Each beat spans more than a sixteenth of a row time (``16 x delta >
  row_time``), so the rules need rows shorter than 1.6 ms (16 x 100 us).
  At rows of 1024 pixels and 10.24 us that is 0.64 us, which any gyro that
  samples at 1.5 MHz or slower meets. The integrator then
  takes a queue faster than the rows arrive, the forming of poses
  included, and the lag wait tells the queue from a lagging stream (see
  `Lagging stream`_).
* Gyro time follows real time across backpressure. While
  ``gyro_in_tready`` is low the sender queues its samples, for as long as
  it stays low, and it offers the queue back to back (``gyro_in_tvalid``
  held high) once the FIFO has room. Between frames the integrator takes
  no beat and behind an output stall it may not write, so the FIFO fills
  in four beats and the queue can grow without a limit.
* A gap is sent as beats of at most 65,535 time units each.
* ``frame_start`` is the gyro time at which row 0 is read. Where the
  sensor and the gyro run from separate clocks, a packet comes with every
  frame, so that ``frame_period`` does not drift.

The time across a gyro reset counts towards the 100 us, so a reset held
longer than that can make poses fall back.

The integrator forms the pose from the last beat's rates instead (the same
formula with ``d`` clamped to 65535) when both of these hold:

* the next output row to issue (see `Flow control`_) waits for that pose, and
* the gyro wait count has reached 16,384 ``core_clk`` cycles (the gyro
  timeout).

The gyro wait counter counts the cycles since the core side of the gyro FIFO
last held a beat, and stops at 16,384. A beat in the FIFO clears it, except
while the block waits for a lagging stream (see `Lagging stream`_). The core
reset clears it too. During a gyro reset, which empties the FIFO, it counts
on. The integrator's restart clears it only where the lag rules have held
back the old stream's beats (see `Lagging stream`_).

.. table:: Gyro timeout

   ===========================================  ===============  ===============
   Item                                         Time             ``core_clk``
   ===========================================  ===============  ===============
   Longest beat interval at the port            100 us           10,000 cycles
   Sender latency, or jitter and clock          25 us            2,500 cycles
   tolerance, 25%
   FIFO crossing (three ``gyro_clk`` and        0.1 us           10 cycles
   three ``core_clk`` edges), rounded up
   Sum                                          125.1 us         12,510 cycles
   Timeout, the next power of two               163.84 us        16,384 cycles
   ===========================================  ===============  ===============

A sender within these limits never makes a pose fall back, however its
beats fall against the rows and however long its samples queue, at the
frame's last rows and with the line buffers full as well. The one exception
is the state that follows a lag fallback (see `Lagging stream`_).

Once the stream stops, the first waiting pose starts to fall back 16,386
cycles after the last cycle in which the FIFO held a beat (16,384 empty
cycles, then the counter's and the flag's registers), and every later pose
falls back as soon as the next row waits for it, because the count stays at
its limit. A stopped gyro stream therefore degrades the correction, and
never stops the video. Where the stream's last beats came in a lag wait,
the 16,386 cycles count from a later restart of the count (see `Lagging
stream`_).

The reference model (``model/rsc_model.py``) has no clock. For each pose
it takes the number of beats that have reached the core side by then. The
case generator (``tests/gen_cases.py``) sets that number where a case stops
the gyro stream, and holds the input so that the timeout has run out
before the rows that it names wait for a pose. The fallback probe
(``make fallback-probe``) checks the cycle counts in the design itself.

A fallback pose changes nothing in the integrator's state: the current beat,
its end time and the angles stay as they were. A beat that arrives after a
fallback is taken in the usual way for the first group whose time lies past
the current beat, so every beat adds its rates and its delta exactly once
and no time is counted twice. A pose once written is never formed again, so
the groups that fell back keep their extrapolated poses. Outside a lag wait,
where the FIFO holds a beat in the cycle in which the fallback would start,
the beat is taken and no fallback is made.

With a sender within the rules, a row waits at most for one beat interval
and the sender's latency after its last source row was read, plus six
cycles for each queued sample that the integrator takes first. The line
buffers can run ahead of the rows in flight by ``34 - 2 x ENTRIES`` rows,
because the input stops at the oldest needed source row plus 32, and the
last group that the integrator may write starts up to ``2 x ENTRIES - 2``
rows after that row (see `Flow control`_). The input is held only when

    ``(34 - 2 x ENTRIES) x row period < interval + latency + delay``,

with the beat interval, the sender's latency and the block's delay (about
2 us), and it is then held for up to the difference at a time. The sensor
side must buffer the pixels that arrive meanwhile, or the gyro must sample
faster. The table gives the figures for rows of 1024 pixels at one pixel a
cycle and a sender at the limits (beats 100 us apart and 25 us late).
Narrower rows shorten the row period and lengthen the hold.

.. table:: Input hold at 1024 pixels a row

   =======  =========  ================  ================  ================
   ENTRIES  Run-ahead  Run-ahead time    Hold, sender at   Pixels to buffer
                       (100, 120 MHz)    the limits        (100, 120 MHz)
                                         (100, 120 MHz)
   =======  =========  ================  ================  ================
   12       10 rows    102.4, 85.3 us    24.6, 41.7 us     2,460, 5,000
   14       6 rows     61.4, 51.2 us     65.6, 75.8 us     6,560, 9,100
   16       2 rows     20.5, 17.1 us     106.5, 109.9 us   10,650, 13,190
   =======  =========  ================  ================  ================

A sender holds no input while its beat interval and latency add up to no
more than the run-ahead time less 2 us, for example 83 us at 120 MHz and
the built ``ENTRIES`` of 12. At 100 MHz and 12 entries, a sender with beats
100 us apart and little latency keeps a margin of only 0.4 us. Bench run
``counter_wrap`` works at that limit. Its beats come 99.84 us apart and on
time, and each frame's last group waits for a beat that ends 9.6 rows into
the next frame. The run loses about 600 cycles a frame and carries 0.985
pixels a cycle over its frames of 1024 x 39 pixels.

A queue adds to the hold. Samples that queued while the video paused are
taken at the next frame's start, one every six cycles, and the first rows
wait for them. The input writes the frame's first 32 rows meanwhile and is
then held, so a queue of ``N`` samples holds it for about
``6 x N - 32 x W`` cycles at one pixel a cycle. For example, a 32 kHz gyro
queues about 4,500 samples in a pause of 140 ms, which take 27,000 cycles
and hold the input for about 23,000 cycles at rows of 128 pixels, and not
at all at rows of 1024 (figures derived, not measured).

Lagging stream
^^^^^^^^^^^^^^

A stream whose beats keep coming while its time lags the rows breaks the
sender's rules above. Causes are a ``frame_period`` that drifts between
separate crystals, samples dropped while the FIFO is full between frames, a
stop longer than 65,535 time units sent as one beat, beats of delta 0, and a
``frame_start`` later than the rows' real gyro times. If every beat cleared
the count, such a stream would hold the rows, and with them the input,
until gyro time covers them, and no fallback would bound that wait (review
item DR-25). The block bounds it, so that a camera whose gyro misbehaves
degrades its correction and goes on sending video.

The block is in a lag wait in each cycle in which all of these hold:

* the next output row to issue waits for a pose, which a row does only
  once the input has taken its frame's start (between frames, before the
  next start of frame, no row waits),
* the integrator may write its current group (running group ``G`` with
  ``G - ENTRIES`` below the oldest needed group, see `Flow control`_), and
* ``pixel_in_tready`` is low, or the input has no frame in progress (after
  a frame's last pixel and before the next start of frame).

A lag wait means that the stream is late, because by then the first row of
the integrator's current group has been read. When the line-buffer window
holds the input, the row that the input would write next is the oldest
needed source row plus 32, so the row before it has at least started to
arrive. A group that the integrator may write starts at most
``2 x ENTRIES - 2`` rows after the oldest needed source row, which is at
least two rows before the row that the input would write next for every
supported ``ENTRIES`` (ten rows at the built 12). When the frame slots hold
the input, or the input lies between frames, every row of the frames in the
block has at least started to arrive. In each case the group's first row
has been read, so its time ``t(g)`` has passed.

In a lag wait a late stream and a queue both hold the rows. The block tells
them apart by where the queue came from and by how fast gyro time runs.
The integrator notes a backlog when the FIFO holds a beat while it can take
none, that is between frames (IDLE) or at the group limit (CHECK with the
group not open). The backlog lasts until the integrator wants a beat and
finds the FIFO empty, or until a gyro restart. A queued beat runs ahead of
the rows when it is taken during a backlog, the integrator takes it in the
first cycle after it closed the previous beat, and the previous beat's
delta satisfies ``64 x delta > 3 x row_time``, with the row time of the
frame that the integrator is forming. That cycle is the CHECK cycle right
after the five ADVANCE cycles, six cycles after the previous take, so the
beat waited in the FIFO. A burst that a sender sends while the integrator
can take beats makes no backlog. Queued beats
taken one every six cycles carry gyro time at ``delta / 6`` units a cycle.
No row takes fewer than 128 cycles (the narrowest row at one pixel a
cycle), so the rows move through gyro time at no more than
``row_time / 128`` units a cycle, and gyro time then runs faster than any
row can. A sender within the rules passes this test with room: at more
than a sixteenth of a row time a beat, at most 32 beats (192 cycles) and
the 11 cycles of checking and forming a group carry a group's two row
times in 203 cycles, under the 256 cycles in which its rows can arrive.

With ``count`` for the gyro wait count (``gyro_wait_count``), the registers
change at each ``core_clk`` edge as follows:

.. table:: Gyro wait registers

   =====================  ==============================================================
   Register               Next value
   =====================  ==============================================================
   ``gyro_wait_count``    0 if ``wait_clear``, else ``min(count + 1, 16384)``
   ``lag_beat_seen``      0 in core reset and at the integrator's gyro restart. Else,
                          with the count at 16,384, ``not group_covered and
                          (lag_beat_seen or (lag_wait and beat))``, and below it
                          ``lag_wait and (lag_beat_seen or beat)``
   ``lag_count_held``     0 in core reset and when ``wait_clear`` is high. Else 1
                          when ``lag_beat_seen`` is set with the count at 16,384,
                          and else unchanged
   ``pose_fallback``      0 in core reset, else ``waits and not pose_write and
                          count = 16384``
   ``backlog``            0 in core reset, at the gyro restart and when the
                          integrator wants a beat in CHECK and the FIFO holds none.
                          Else 1 when the FIFO holds a beat in IDLE or in CHECK with
                          the group not open, and else unchanged
   =====================  ==============================================================

The clear and the hold are combinational:

    ``wait_clear = core_reset or (not lag_beat_seen and (beat or (restart
    and lag_count_held))) or (lag_beat_seen and (restart or (count < 16384
    and (not lag_wait or ahead))))``

    ``beat_hold = pose_fallback and lag_beat_seen``

Here ``lag_wait`` means that the block is in a lag wait, ``beat`` that the
FIFO holds a beat on the core side, ``ahead`` that the integrator takes a
queued beat that runs ahead of the rows, ``waits`` that the next output row
to issue waits for a pose, ``pose_write`` that a pose is written in that
cycle, ``group_covered`` that the integrator's current beat covers its
current group, and ``restart`` the integrator's restart of gyro time after
a gyro reset (see `Gyro integration`_), also called the gyro restart.

Outside lag waits every beat clears the count. In a lag wait the first beat
clears it, and after that each queued beat that runs ahead of the rows. A
lag wait that saw a beat clears the count again as it ends, unless the
count has reached the timeout, so no count carries over into the next wait.
Once a lag wait has run out, ``lag_beat_seen`` stays set, in lag waits and
between them, until the state that follows a lag fallback ends (below).
Until then no beat clears the count, and every pose that the next row waits
for falls back at once.

The integrator checks a group in the same order in every case. A beat that
covers the group, or a frame on the old time base, makes it form the pose.
Else it takes a beat from the FIFO, and else the flag makes a fallback.
While ``beat_hold`` is high, the FIFO's beat is neither offered nor taken
(``beat_ready`` low), so the fallback is made and the beat stays in the
FIFO for the next group. A lagging sender can keep the FIFO full, and its
beats would otherwise win over every fallback. The fallback pose leaves the
integrator's state as it was, so the beats that arrive later are taken for
the next group whose time lies past the current beat, and each adds its
rates and its delta once.

A sender within the rules never reaches the timeout in a lag wait. Outside
lag waits every beat clears the count, which therefore stays at most 10,010
cycles (the beat interval and the FIFO crossing). While the integrator
takes a queue, the sender's beats wait in the FIFO and each spans more than
a sixteenth of a row time, so every one taken six cycles after the one before runs
ahead of the rows. The count therefore starts again at the last queued
beat, or a few cycles before it where a pose was formed in between. From
there the sender offers its beats in real time. In a lag wait that starts at
cycle ``s``, the time of the integrator's current group has passed, so the
beat that covers it reaches the core side by ``s + 12,510`` (the sum of the
gyro timeout table), unless it was queued and has already been taken. If
the lag wait sees no beat before that one, the covering beat comes at most
10,010 cycles after the last beat before ``s``, and clears the count as the
lag wait's first beat. If it sees an earlier beat at ``f``, the count runs
from ``f`` or from the last queued beat after it, and the covering beat
comes at most 12,510 cycles later. Forming the waiting groups adds at most
``ENTRIES`` groups of 17 cycles each (one to check, five to take a beat,
one to check again, nine to compute and one to write), 204 cycles at the
built ``ENTRIES`` of 12 and 272 at 16. Both sums stay below 16,384.

A lagging stream gets no queued beat that runs ahead of the rows except
while the integrator takes a backlog that queued while it could take no
beat. Its beats either come no faster than the integrator takes them (a
late ``frame_start``, a drifting ``frame_period``, a clock that runs slow)
or carry no more than 3/64 of a row time each (beats of delta 0 that keep
the FIFO full). For such a stream the count restarts at the latest
of these cycles:

* a cycle in which the FIFO holds a beat while ``lag_beat_seen`` is low,
  that is a beat outside a lag wait or a lag wait's first beat,
* the first cycle after a lag wait that saw a beat and did not run out, and
* a cycle in which the integrator takes a queued beat that runs ahead of
  the rows, and
* a gyro restart while ``lag_beat_seen`` or ``lag_count_held`` is set.

A row in a lag wait falls back at most 16,386 cycles after that restart,
however the beats come, and the integrator then forms the waiting groups at
17 cycles each. While the row still waits, its lag wait is broken only when
a row in flight retires, which the output sink paces, or when the input
starts a frame, which the sensor's blanking paces. Each break after a beat
restarts the count. A row sees at most three breaks (two retirements and
one start of frame), so it has at most four lag waits. In each, the first
beat can come up to 16,384 cycles after the restart and the fallback
16,386 cycles after that beat, so the row waits at most 4 x 32,770 =
131,080 cycles, plus the time for which the input flows between its lag
waits and the time that the integrator takes a backlog. A backlog lasts
until the FIFO first runs empty: ``6 x B x p / (p - 6)`` cycles for ``B``
beats queued and a sender that offers one beat every ``p`` cycles (``p``
over 6), and without end for a sender that offers one every six cycles or
faster. After the first lag fallback the count stays at its limit, so
later poses fall back at once.

A beat and a fallback can meet in a lag wait. Once the lag wait has seen a
beat, or after a lag fallback, the fallback wins over a beat still in the
FIFO, which may have waited there up to about 16 cycles while the
integrator formed the previous group. A lag wait's first beat that arrives
once the timeout has run out wins, as a beat does outside lag waits, if the
integrator takes it in the cycle in which it arrives. If the integrator
checks in the next cycle, ``beat_hold`` is high then and the fallback wins.
If it checks later still, the beat has restarted the count, ``beat_hold``
is low again and the beat is taken. Either pose is acceptable, since the
stream has already lagged past the timeout.

Where no lag wait sees a beat, ``lag_beat_seen`` stays low and every beat
clears the count, so a stopped stream gives the timing given under `Gyro
integration`_. Where the stream's last beats came in a lag wait, the first
fallback comes 16,386 cycles after the restart above, which can be earlier
or later than 16,386 cycles after the last beat:

* Beats at cycles ``f``, ``f + 5,000`` and ``f + 10,000`` in one lag wait,
  then none. The fallback starts at ``f + 16,386``, only 6,386 cycles
  after the last beat.
* The last beat is a lag wait's first beat, at ``f``, and a row retires at
  ``f + 16,000``, which ends the lag wait before the count has run out. The
  count restarts, and the fallback starts at about ``f + 32,390``. A start
  of frame, or the groups of the old time base formed at once after a gyro
  reset, end a lag wait in the same way.

A second counter would keep the stopped stream's timing apart from the lag
waits, at about 15 flip-flops and 30 gates. The block keeps one counter
(review item DR-36).

The first beat after a stop clears the count, outside a lag wait or as a
lag wait's first beat. After a lag fallback the count stays at its limit,
and every pose that the next row waits for falls back at once. The
integrator still takes a beat whenever its next group is open (see `Flow
control`_) and no row waits for it, the cycle after a pose write included,
and forms from the beats every pose whose time a beat covers. At the full
rate a group opens only when the next row asks for it, so a beat that
comes in the middle of such a frame may not be taken before the frame's
last group. This state ends in one of two ways:

* In the first cycle in which the integrator's current beat covers its
  current group, ``lag_beat_seen`` clears. The count stays at its limit,
  with ``lag_count_held`` set, until the next beat clears it, and normal
  timing then returns. A pose that a row waits for before that beat still
  falls back at once.
* The integrator's restart after a gyro reset clears ``lag_beat_seen``, and
  it clears the count wherever the lag rules held it, that is while
  ``lag_beat_seen`` or ``lag_count_held`` is set. A reset that comes after
  a covering beat and before the next beat is therefore handled as one in
  the lag state. The new stream then starts as after a gyro reset with no
  lag before it. Its rows wait for its first beat, which clears the count,
  and a reset held past the timeout makes poses fall back 16,386 cycles
  after the restart, as for a stopped stream.

``lag_count_held`` is set only from ``lag_beat_seen``, so a count that
reached the timeout with no lag wait behind it, as for a stopped stream,
runs on over a gyro restart.

Without a gyro reset the state has no bound. While the input keeps up with
the sensor, the next row to issue asks for its last group at about the time
that the group's first row is read, before any beat can cover it, so each
such group falls back. The state then ends only once the rows fall behind
the sensor, as during an output stall or while the input takes pixels
buffered on the sensor side. With a stream back within the sender's limits
it can therefore last for any number of frames.

The lag probe (``make lag-probe``) runs the bench's lag cases, holds every
lag wait to the bound above with its restarts, and counts the backlog beats
that run ahead. The stream testbench ``gyro_stream_tb`` (``make
stream-bench``) covers a queue and a gyro reset against the reference
model. Its case ``gyro_pause_queue`` pauses the video while about 4,500
samples of a 32 kHz gyro queue, ``gyro_pause_short`` does the same in a
2 ms pause with a 2 MHz gyro (about 4,000 samples), and ``gyro_reset_lag``
and ``gyro_reset_late`` reset the gyro after a lag fallback. In
``gyro_reset_late`` the new stream's first beat comes about 3,600 cycles
after frame 1's first rows start to wait for it, offered late but within
the sender's rules.

Cases ``gyro_reset_covered`` and ``gyro_reset_cleared`` reset the gyro after
a covering beat. Row 95 of the lagging frame is held back at the input until
the output has waited at least 300 cycles for it, and one beat of delta
65,535 then covers the rest of the frame, so ``lag_beat_seen`` clears while
the count stays at its limit. In ``gyro_reset_covered`` no beat follows and
the reset finds the count still held. In ``gyro_reset_cleared`` one more
beat clears the count first. The testbench fails either case unless the
covering beat comes while the row is held and the restart comes in the
state that the case names.

At every gyro restart the testbench checks that ``lag_beat_seen`` is low in
the next cycle. It follows the count that the lag rules hold at its limit,
from the note and the count alone, until the count next clears. After a
restart in a lag wait or while the count is held, the count must be 0, and
after any other restart without a beat in the FIFO it must run on. On every
stream that a gyro reset starts, the fallback flag must stay low. The cases
after ``gyro_pause_queue`` are also runs of sign-off's extra bench, so that
coverage and mutants count them.

Release 1.1 change in gates
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 is made in the metal and via layers alone, on the spare cells of
release 1.0.1 (see `Spare cells`_). Mapped onto the spare cells' types, the
change takes 17 gates and one flip-flop.

.. table:: Spare cells used by release 1.1

   ====================  =====
   Cell                  Count
   ====================  =====
   ``sg13g2_a21oi_1``    5
   ``sg13g2_nand2_1``    6
   ``sg13g2_inv_2``      4
   ``sg13g2_nor2_1``     2
   ``sg13g2_sdfrbpq_1``  1
   ====================  =====

The flip-flop holds ``lag_beat_seen``. Its ``RESET_B`` is tied high, and the
core reset reaches it through D, as in every register of the RTL. It is
placed on a ``core_clk`` scan chain. The change rewires two nets of the
released netlist: the clear of the gyro wait counter and the enable with
which the integrator takes a beat. The ECO script's mapping (``make
eco-patch``) gives these figures, and run r24's record gives the
layout's.

Row-time solver
---------------

Anchors are the output columns ``u = 16a`` for ``a = 0 .. W/16``, so a row
has ``W/16 + 1`` anchors and the last one lies one pixel right of the frame.
For output point (``u``, ``v``):

    ``x = sat16(16u - cx)``, ``y = sat16(16v - cy)``, read as Q3.13.

The correction window of output row ``v`` is the source rows ``lo`` to ``hi``,
with ``S = 2 x (ENTRIES - 2)``:

    ``lo = max(0, v - S/2)``, ``hi = min(H - 1, v + S/2 - 1)``.

The solver starts at ``r = 16v`` (12.4) and runs exactly four iterations.
Each iteration is:

1. Clamp ``r`` to ``16 lo .. 16 hi``. Take the group ``g = r >>> 5`` and the
   fraction ``f = r & 31``. The second group is ``g1 = min(g + 1, (H - 1) >>> 1)``.
2. Read both poses and interpolate the five coefficients of the second and
   third rows: ``c = c(g) + (((c(g1) - c(g)) x f) >>> 5)``.
3. Form ``N = h10 x + h11 y + (h12 << 13)`` and
   ``D = h20 x + h21 y + 2^27`` (27 fraction bits).
4. Take the reciprocal of ``D`` as below, giving ``R``.
5. The next estimate is ``r = sat16(((sat20(N >>> 11) x R + 2^18) >>> 19) + cy)``,
   rounded to the nearest 1/16 row.

The reciprocal of ``D`` is:

1. ``Dd = D >>> 11``, clamped to ``2^15 .. 2^17 - 1`` (the range 0.5 to 2).
2. ``R0 = table[Dd >> 10]``, where ``table[i] = floor(2^23 / (2i + 1) + 1/2)``
   for ``i`` from 32 to 127.
3. ``E = (Dd x R0) >> 16``, ``F = 2^17 - E``, and ``R = (R0 x F) >> 16``.

The reciprocal unit (``reciprocal``) also forms the product of step 5 and
adds ``cy``. It uses one multiplier three times, a cycle apart, for ``E``,
``R`` and the product. The mapper has an instance of its own, which adds
``cx``.

The converged row time is the fourth estimate, clamped to ``16 lo .. 16 hi``.

From one estimate to the next, the loop takes 14 ``core_clk`` cycles at most,
and the design takes 12. Up to four anchors are in the loop at once, each on
its own slot, and they leave in the order in which they entered. At
``W = 128`` a row of nine anchors then needs 108 of its 128 cycles.

The loop has four positions, three cycles apart. A new anchor enters only on
a position that arrives empty or whose anchor leaves in that cycle, so every
stage of the loop sees estimates at least three cycles apart. The stages
rely on this spacing to share their multipliers. The five coefficients are
interpolated on two multipliers over three cycles, and the two dot products
use two multipliers over two cycles.

Column mapper and resampler
---------------------------

The mapper takes the converged row ``r`` of an anchor, reads the two poses
that bracket it (the same ``g`` and ``g1`` as above) on the other two read
ports, interpolates h00, h01, h02, h20 and h21, and forms

    ``Nx = h00 x + h01 y + (h02 << 13)``, ``D`` as above,

    ``xs = sat16(((sat20(Nx >>> 11) x R + 2^18) >>> 19) + cx)``.

Both conversions round to the nearest 1/16 pixel. The reciprocal of 1.0
comes out 4/65536 low, and the rounding absorbs that error for a point less
than 512 pixels left of or above the principal point and up to 512 pixels
right of or below it. A point farther out, including one exactly 512 pixels
left of or above it, is read 1/16 pixel closer to the principal point (2/16
from about 1536 pixels). A frame without rotation therefore passes through
unchanged except in such columns and rows. At the reset configuration
(``W`` = 1024, ``cx`` = 512.0, ``cy`` = 384.0) that is column 0 alone,
which is read 1/16 pixel to the right and comes out as
``(15 p0 + p1 + 8) >> 4`` from pixels 0 and 1 of its source row.

The anchor's source position is (``xs``, ``r``) in 12.4 pixels.

Anchors leave the solver at least three cycles apart, and the mapper takes
each one as it leaves. Its pipeline has the solver's spacing and the same
sharing of multipliers. An anchor's ``xs`` is written into the anchor FIFO
12 cycles after the anchor enters the mapper.

The resampler starts a row on two anchors from the FIFO. A row that follows
the previous one without a break starts as soon as two of its anchors are
there. A row that starts from idle waits until six of its anchors are in
the FIFO. The solver delivers anchors in bursts of up to four, one burst per
turn of its loop, and a row that started on its first two would run out of
anchors before the next burst.

Output pixel ``u = 16a + j`` (``j`` from 0 to 15) lies between anchors ``a``
and ``a + 1``. For each of the two coordinates:

    ``p = p(a) + (((p(a+1) - p(a)) x j) >>> 4)``.

The position is then clamped, ``x`` to ``0 .. 16 (W - 1)`` and ``y`` to
``16 lo .. 16 hi``. Its integer parts are ``xi`` and ``yi``, and its fractions
``fx`` and ``fy`` (4 bits each). The neighbours are columns ``xi`` and
``min(xi + 1, W - 1)`` of rows ``yi`` and ``min(yi + 1, hi)``. With the four
pixels ``p00`` (top left), ``p01``, ``p10`` and ``p11``, the output pixel is

    ``((p00 (16-fx) + p01 fx) (16-fy) + (p10 (16-fx) + p11 fx) fy + 128) >> 8``.

A neighbour outside the window or the frame has zero weight, because the
clamp leaves a zero fraction there.

Line buffers
------------

Rows are numbered by a running row count, which continues across frames and
is cleared only by ``core_rst_n``. Row 0 of every frame takes an even running
row, so after a frame of odd height one running row is skipped. A running
group is the running row divided by two. The running row count is 16 bits
and the running group count 15 bits, and both wrap. Every comparison between
two of them is made on their difference, which never spans more than 64 rows.
The register-file entry of group 0 of a frame is kept as its own counter
modulo ``ENTRIES``, and the line-buffer slot is the running row modulo 32.

Eight RM_IHPSG13_2P_1024x32_c2_bm_bist macros hold 32 rows of 1,024 pixels.
Word ``w`` of running row ``R`` holds pixels ``4w`` (bits 7:0) to ``4w + 3``
(bits 31:24).

.. table:: Line-buffer banks

   ============  ==================================================
   Item          Rule
   ============  ==================================================
   Bank          ``2 x (R mod 4) + (w mod 2)``
   Address       ``((R div 4) mod 8) x 128 + (w div 2)``
   Port A        writes, on a clock gated by the bank's writes
   Port B        reads
   ============  ==================================================

A 2x2 fetch reads words ``w = xi div 4`` and ``w + 1`` of rows ``yi`` and
``yi + 1``, which lie in four different banks. A read that would leave the
row (``w + 1`` past the line) or the window (``yi + 1`` past ``hi``) is not
made, and its pixels take the values of the neighbour on the near side.

The macro has no collision handling. The slot of the row being written is
never inside a window in flight, so a read never meets a write of its address.

Register file
-------------

``pose_file`` holds ``ENTRIES`` entries of pose coefficients in flip-flops.
Running group ``G`` goes into entry ``G mod ENTRIES``, which is counted by
an entry counter of its own, because the 15-bit group count wraps. It has one write port
and four read ports. Each read port takes a registered address and returns
the entry's eight coefficients, 128 bits, one cycle later, with no extra
stage. Ports 0 and 1 serve the solver, ports 2 and 3 the mapper. A read of
an entry in the cycle in which it is written returns the old entry.

From release 1.4 an entry stores five of the eight coefficients (h02, h10,
h12, h20, h21, 80 bits), because the integrator always writes h00 and h11
as 1.0 and h01 as sat16(-h10). Each read port returns h00 and h11 as
constants, registers the stored five, and registers h01 as the saturated
negation of the selected h10, so every coefficient still comes one cycle
after the address. The write port keeps its 128 bits, and the three words
that the file forms are not read from it.

Flow control
------------

An output row is in flight from the issue of its first anchor until the read
of its last pixel's neighbours has been made, which a stall can delay. At most two output rows are in flight. The oldest needed
source row is the running row of ``lo`` of the oldest row in flight, or of the
next row to issue when none is.

The next output row to issue is the first row whose last anchor has not been
issued yet. While an output stall holds back a row's later anchors, that row
is still the next to issue, so the row after it does not yet count as waiting
for a pose in the gyro rules (the fallback and the lag wait).

* The input writes running row ``R`` only while ``R - 32`` is below the
  oldest needed source row.
* The integrator writes running group ``G`` only while ``G - ENTRIES`` is
  below the oldest needed group (the oldest needed source row divided by two).
* Output row ``v`` is issued once its row ``hi`` has been written and the poses
  of its groups up to ``min((hi >>> 1) + 1, (H - 1) >>> 1)`` have been
  written.
* Two frames may be in flight. The input takes the start of frame ``n + 2``
  only once the last output pixel of frame ``n`` has been fetched.

The configuration is kept in two banks, and a frame tag travels with rows,
poses and anchors. The first frame after a core reset has tag 0. The input and
the integrator switch banks at the input's start of frame. The solver, mapper
and output switch with the tag of the anchors that reach them, so they switch
after the previous frame's last pixel.

On the input, a pixel beat with ``pixel_in_tuser[0]`` set starts a frame when
the previous frame is complete or after reset. Pixels are placed by count,
``W`` to a row, and ``pixel_in_tlast`` is not used to place them. A pixel beat
that arrives while a start of frame is awaited is accepted and dropped. A
start-of-frame flag in the middle of a frame is ignored, and the pixel stored.

``pixel_in_tready`` comes from a register. Two beats can be in flight when it
falls, so it is computed for the next two beats. It is low when one of them
could write a row whose slot is still in use, or could start a frame while no
frame slot is free. Pixel beats that would be dropped, configuration beats and
the last two pixels of a frame therefore wait for a free frame slot too. After
a core reset it stays low for 10 cycles after the synchronized reset falls.

``pixel_out_tready`` is registered at the east edge. The output FIFO's fill
is registered as a stall, which reaches every pipeline enable one cycle later,
and the FIFO holds what is in flight meanwhile. During a stall the line-buffer
reads are not made. The capture registers have no enable and follow the
macros, whose read data changes with the read made in the cycle a stall
begins, so the pixels selected from a capture are copied into a holding
register in the cycle after the capture stage advances, and taken from there
while the stall lasts. The solver keeps running until the anchor FIFO behind the
mapper is full. That FIFO has 12 entries, and the solver takes a new anchor
only when the FIFO has room for it and for every anchor in the solver and the
mapper. The mapper's latency is 12 cycles, so the FIFO never runs dry while
the solver keeps its rate.

The solver's registers are on a gated clock, enabled while an anchor is
pending or in the loop, and in reset. Each bank's port-A clock is gated and
enabled for a write to that bank, in memory test and in reset.

Throughput
----------

With the source always valid, the sink always ready and the gyro stream
ahead of the rows, the output sends one pixel per cycle across the rows of
a frame, with no gap at a row's end, while no two-row group takes more than
``(W - 88) / 6`` beats, rounded down. That is 6 beats at 128 pixels a row,
17 at 192 and 28 at 256, at every supported ``ENTRIES`` (run r65). A
group's beats are those that the integrator takes for it, up to the first
that ends at or after the group's time. The group limit (see `Flow
control`_) lets the integrator start the newest group that every second row
needs only once the row two before it retires, and it takes six cycles a
beat. The row's first two anchors must then pass the solver and the mapper
before the resampler ends the row in between, which takes 88 cycles besides
the beats. A row that misses starts from idle about 50 cycles late. From
288 pixels a row the limit lies above the 31 beats a group that the
sender's rules allow. The
solver needs ``4 (W/16 + 1) / W`` iterations a cycle, 0.281 at ``W = 128``. An
``L``-cycle loop with four slots gives ``4 / L``, which is enough for every
supported width while ``L`` is 14 or less.

The testbench's workload prints ``FIGURE pixels_per_cycle``: the output
transfers of the last frame divided by the cycles from its first to its last
transfer. It must be at least 0.999.

Clocks and resets
-----------------

.. table:: Clocks

   ============  =========  ============================  =========================
   Clock         Period     Source                        Sinks
   ============  =========  ============================  =========================
   ``core_clk``  10 ns      east edge, beside the PLL     every unit, 32 macro pins
   ``gyro_clk``  20 ns      north edge                    write side of the FIFO
   ============  =========  ============================  =========================

The two clocks are asynchronous. Gyro beats cross in ``gyro_fifo``, four
words deep, with Gray pointers and two-flop synchronizers. Each clock has a
reset, ``core_rst_n`` and ``gyro_rst_n``, active low, synchronized by two
flip-flops in its own domain and used as a synchronous reset. Each domain's
synchronized reset also crosses into the other domain through two flip-flops.
These are the only crossings.

Registers that hold their value between loads take the clock only when
they load, through clock gates of the ``clock_gate`` cell
(``sg13g2_slgcp_1``). Each gate's test enable is ``scan_en``, so that every
register shifts in scan mode, and each enable holds the synchronized reset of
its clock wherever a register behind the gate resets (review item DR-4).

.. table:: Clock gates

   ==============================================  ===============================================  =========
   Gate                                            Enable                                           Registers
   ==============================================  ===============================================  =========
   ``u_line_buffer.g_bank[b].u_write_gate``        port-A write of bank ``b``, memory test, reset   8 macro
                                                                                                    pins
   ``u_row_time_solver.u_clock_gate``              an anchor, intake, start, busy slot or solved    1,011
                                                   row, reset
   ``u_pose_file.g_entry[e].u_write_gate``         write of entry ``e`` (12 gates)                  128 each
   ``u_config_decoder.u_shadow_gate``              a byte shifted into the packet                   168
   ``u_config_decoder.u_pending_gate``             reset, a committed packet, start of frame        181
   ``u_config_decoder.g_bank[t].u_bank_gate``      reset, start of a frame of tag ``t``             133 each
   ``u_frame_control.u_base_gate``                 reset, start of frame                            40
   ``u_frame_control.u_anchor_gate``               an anchor load                                   43
   ``u_frame_control.u_flight_gate``               a row begins or retires                          32
   ``u_gyro_integrator.u_pose_gate``               reset, ADVANCE, WRITE, a frame to start in       249
                                                   IDLE, a restart in IDLE or CHECK
   ``u_gyro_integrator.u_beat_gate``               a beat taken from the FIFO                       64
   ``u_gyro_integrator.u_compute_gate``            COMPUTE                                          208
   ``u_gyro_fifo.g_word[w].u_word_gate``           a push into word ``w`` (4 gates, ``gyro_clk``)   64 each
   ``spare_cg_NN``                                 the clock's synchronized reset                   8 spare
                                                                                                    flip-flops
                                                                                                    each
   ==============================================  ===============================================  =========

Every enable comes from registers of its own clock, except the FIFO words',
which take ``gyro_in_tvalid`` from its port, 9 ns into the 20 ns period.

.. table:: Resets

   ===============  ==========================================================
   Reset            Effect
   ===============  ==========================================================
   ``core_rst_n``   Clears every core-domain register, the running row count,
                    the configuration banks to their reset values, the
                    integrator's time and angles. Empties the gyro FIFO.
                    ``pixel_in_tready`` and ``pixel_out_tvalid`` are low, and
                    ``gyro_in_tready`` is low until the core side's release has
                    reached the gyro side (the interface gives the edges).
   ``gyro_rst_n``   Empties the gyro FIFO, which drops the beats in it, and
                    holds ``gyro_in_tready`` low. The integrator restarts
                    gyro time at 0, keeps its angles and ends the state that
                    follows a lag fallback. The rest of the core domain goes
                    on.
   ===============  ==========================================================

Both FIFO pointers and their synchronized copies stay at zero while either
reset is seen by either domain. On a gyro reset, ``gyro_in_tready`` falls in
the first cycle of the synchronized reset, and the write pointer is cleared at
its third ``gyro_clk`` edge. By then the core side holds its copy of the
pointer at zero, so it never sees the pointer jump. Each reset must be held
for at least 6 ``gyro_clk`` cycles (120 ns), which covers both two-flop
synchronizers and the synchronous resets behind them. The output is undefined
for the first 10 ``core_clk`` cycles after ``core_rst_n`` rises, and
``pixel_out_tvalid`` stays low then.

Modes
-----

.. table:: Modes

   =======  ===========================  ======================  ==================================
   Mode     Constraints                  Clocks                  Held
   =======  ===========================  ======================  ==================================
   func     ``constraints/func.sdc``     core 10 ns, gyro 20 ns  ``scan_en`` = 0, ``mbist_en`` = 0
   shift    ``constraints/shift.sdc``    both 40 ns              ``mbist_en`` = 0
   mbist    ``constraints/mbist.sdc``    core 10 ns, gyro 20 ns  ``scan_en`` = 0, ``mbist_en`` = 1
   =======  ===========================  ======================  ==================================

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns in every mode, at
the slow (1.08 V, 125 C) and fast corners with 5% OCV. The shift mode leaves
``scan_en`` free with its 16 ns port budget, so that its rise before a shift
and its fall before a capture are timed at every scan flip-flop and every
clock gate's test enable.

Scan
^^^^

Full scan uses ten chains. Chains 0 to 8 hold the ``core_clk`` flip-flops and
chain 9 the ``gyro_clk`` ones, with lengths within 10% of each other within a
clock. Every flip-flop is a sg13g2_sdfrbpq_1 with its reset pin held inactive.
Flip-flops are swapped to scan flip-flops after the floorplan and stitched by
location after the first global placement. ``scan_out`` is the AND of
``scan_en`` and the chain's last flip-flop, so it is 0 outside shift mode.
Every clock gate's test enable is ``scan_en``.

Memory test
^^^^^^^^^^^

With ``mbist_en`` high, every macro takes its BIST pins from the block's pins,
the same on all eight: port A writes, port B reads. ``mbist_sel`` picks the
bank whose captured port-B data is registered onto ``mbist_dout``, two cycles
after the read address. That register is loaded in every cycle, and its
output is ANDed with ``mbist_en`` at the port, so ``mbist_dout`` is 0 while
``mbist_en`` is low.

The macro forbids any access from one cycle before to one cycle after a
change of BIST_EN. ``mbist_en`` therefore changes only while ``core_rst_n`` is
asserted, which holds every functional MEN low: at least 4 ``core_clk``
cycles after ``core_rst_n`` falls and at least 2 cycles before it rises.
``mbist_a_men`` and ``mbist_b_men`` must be low for two cycles on either side
of the change.
``A_DLY`` and ``B_DLY`` are tied high. The BIST clock pins share their port's
clock net, so ``core_clk`` reaches 32 macro clock pins on 16 nets.

Speed grade of 120 MHz
----------------------

Release 1.3 adds a grade at which ``core_clk`` runs at 120 MHz (8.333 ns),
for 120 Mpx/s at one pixel a cycle. The function, the pins, the outline, the
macros and ``gyro_clk`` stay as they are. Memory test keeps 10 ns from the
pins and scan shift 40 ns. One layout serves both grades: the flow closes it
at 8.333 ns, and sign-off checks it twice, against
``signoff/rsc_top.toml`` at 100 MHz and against ``signoff/rsc_top_120.toml``
at 120 MHz. The second takes ``constraints/func_120.sdc`` for the functional
mode and ``design_120.json``, whose clock runs every bench run at 8.333 ns.

Budgets
^^^^^^^

Release 1.2's layout (run r28) was timed at 8.333 ns at the slow corner
before any change. Each class below has its budget at 8.333 ns, with 0.3 ns
of setup uncertainty and the 5% late derate in every delay.

.. table:: Paths at 8.333 ns

   ==============================  ====================  ====================================================
   Class                           Release 1.2 layout    Budget and measure
   ==============================  ====================  ====================================================
   SRAM read into the capture      -0.58 ns              Clock-to-output 7.45 ns at the capture pin's load
   registers                                             (7.82 ns late-derated), the scan flip-flop's setup
                                                         0.32 ns, 0.3 ns uncertainty, 0.05 ns of
                                                         reconvergence credit: the derated capture clock
                                                         must come 0.06 ns after the derated read clock, and
                                                         with 5% derates on some 2 ns of tree on each side
                                                         about 0.25 ns after it undrated, against 0.19 ns
                                                         before it in release 1.2 (run r39's path).
                                                         The read clock pins lead the registers' mean by
                                                         0.38 ns, and the capture registers stand at their
                                                         data pins on leaves 0.15 ns past the mean (DR-48).
   Register to SRAM (stall to      +0.88 ns              The earlier read clock takes 0.57 ns of it. Port A's
   ``B_MEN``, read addresses)                            clock, behind its write gate, does not move.
   Solver loop, reciprocal         -0.84 ns              One cycle for each of the three uses of the shared
   ``loop_factor`` to                                    multiplier, as below. Synthesis at 8.333 ns, with
   ``loop_factor`` and ``result``                        the multiplier's registers 0.6 ns under the period,
                                                         in the solver and in the mapper (-0.58 ns).
   Integrator: time difference     -0.11, -0.09,         Synthesis at 8.333 ns and the flow's repair (DR-49).
   into its multiplier, frame      -0.07 ns
   tag to group time, state to
   relative angle
   Dot products of both            -0.06, -0.02 ns       The same. The solver's lies inside the loop, so it
   projections, product into                             too closes in one cycle.
   the reciprocal's numerator
   Stall into the bank readers     -0.01 ns              The same.
   Memory-test ports in            -1.41 ns              No functional path, as below.
   functional mode
   Pixel input, 4.0 ns budget      met                   4.33 ns from the port's register, unchanged logic.
   Pixel output, 5.5 ns budget     met                   2.83 ns to the port, from registers.
   ``pixel_out_tready``, 5.5 ns    +0.20 ns              It reaches the output stage's load, read pointer
   budget                                                and fill count before any register, so the stage
                                                         stays at the east edge (DR-52).
   Clock-gate enables              met                   The gate's latch closes at the rising edge, one
                                                         period after the enable's register.
   ==============================  ====================  ====================================================

Sign-off allows a macro on a port path a clock 0.5 ns from the registers'
mean (the larger of 3% of the period and 0.5 ns), and the SRAMs are on the memory test's
port paths. The capture registers are on no port path. The read clock's
lead is therefore held between 0.32 and 0.42 ns on the clock-tree stage's
estimates, which routed wires moved by up to 0.07 ns (0.1 ns with release
1.4's clusters), and the rest comes from the capture side: each capture
leaf whose earliest register comes before the mean plus 0.15 ns gets a
buffer. The read then has about 0.53 ns undrated against its 0.25 ns. The capture registers' outputs had
2.2 ns to spare at 8.333 ns, and their scan inputs take hold repair. The
register-to-SRAM paths keep about 0.3 ns, and in memory test, at 10 ns,
the ports' paths to port B keep about 1.3 ns.

The solver loop's estimate passes through the reciprocal's shared
multiplier three times, for ``E``, ``R`` and the product, each use reading
the last one's result. A register inside the product would cost each use a
cycle, and the loop would take 15 cycles, over its bound of 14. The four
positions of the loop must also stay at least three cycles apart, so that
each multiplier is used once a cycle. The loop therefore keeps its 12 cycles
and its interleave, and the multiplier closes in one cycle. Release 1.2 was
synthesized for 10 ns, which gave the multiplier its slow form; synthesis now
builds it for 8.333 ns less 0.6 ns, a constraint of synthesis alone
(``constraints/synth.sdc``) that no sign-off mode reads.

In functional mode the memory-test inputs have no function: the macros take
their BIST pins only while ``BIST_EN`` is high, and ``mbist_dout`` is 0. The
RTL makes this visible to timing. Port A's functional and BIST pins take one
bus, which carries the write path's values while ``mbist_en`` is low and
the test ports' values while it is high, so that the macro writes alike
whichever set it selects. Port B's BIST inputs and ``mbist_sel`` are ANDed
with ``mbist_en``. Under the functional mode's ``mbist_en`` of 0, no path
then starts at a memory-test port. In memory test the ports keep their
5.0 ns budgets at 10 ns. The shared bus also removes one of the two 42-bit
buses that reached all eight macros.

Clocks and crossings
^^^^^^^^^^^^^^^^^^^^

At 120 MHz a ``gyro_clk`` cycle spans 2.4 ``core_clk`` cycles. The FIFO's
four words and its two-flop synchronizers hold at any ratio, and the bound
of 8.0 ns on each crossing stays below the 8.333 ns period. The gyro
timeout and the lag bound count ``core_clk`` cycles, so their times shrink
by a sixth. Both still cover the sender's limits:

.. table:: Gyro timeout at 120 MHz

   ===========================================  ===============  ===============
   Item                                         Time             ``core_clk``
   ===========================================  ===============  ===============
   Longest beat interval at the port            100 us           12,000 cycles
   Sender latency, or jitter and clock          25 us            3,000 cycles
   tolerance, 25%
   FIFO crossing, rounded up                    0.1 us           12 cycles
   Sum                                          125.1 us         15,012 cycles
   Timeout                                      136.5 us         16,384 cycles
   ===========================================  ===============  ===============

A lag wait's covering beat comes within 15,012 cycles and forming the
waiting groups adds 204 cycles, 15,216 in all (15,284 at 16 entries), below
the 16,384 of the timeout.

At 1024 pixels a row the row period is 8.53 us, so the time by which the
line buffers can run ahead of the rows in flight shrinks by a sixth, and a
late gyro stream holds the input longer than at 100 MHz. The input hold
table under `Gyro integration`_ gives the figures at both clocks (DR-50).
The workload keeps one pixel a cycle.

The locked bench counts the gyro's limits in ``core_clk`` cycles (10,000
cycles between beats, 10 for the crossing), and its cases pace the gyro by
the pixels read. Its runs at 8.333 ns therefore check the crossing at the
new clock ratio and the cycle counts, but not the microsecond rules, which
rest on the figures above (DR-51).

Each SRAM's two read clock pins get a buffer of their own on an ancestor
of the capture registers' leaf, with a driver and delay cell picked so that
the pins lead the registers' mean by 0.38 ns. Each bank's capture registers
stand at their data pins, and a leaf whose earliest capture register comes
before the mean gets a buffer that brings it there. The port A clock pins
stay behind their write gates. The tree itself is described under Clock
tree.

Area of release 1.4
-------------------

Release 1.4 keeps the function, the locked bench, both speed grades, the
pins and the eight SRAMs, and recovers standard-cell area, so that the
outline that the 52% rule gives shrinks with it. Release 1.3's final layout
(run r36) holds 847,129 um2 of standard cells without fill. ``make
area-report`` splits a layout's cells by unit, by kind and by the stage that
added them, with the cell sizes of the LEF.

.. table:: Standard-cell area of release 1.3 by kind (run r36)

   ==============  ======  ========  =====  ===============================================
   Kind            Cells   um2       Share  Added by
   ==============  ======  ========  =====  ===============================================
   Flip-flops       6,681   424,270  50.1%  synthesis; the scan stage adds 96,976 um2
   Logic           30,386   286,506  33.8%  synthesis
   Repair buffers   7,090    49,831   5.9%  placement 5,686, clock tree 928, global route 476
   Clock tree       2,914    48,225   5.7%  clock tree
   Tie cells        2,587    18,775   2.2%  placement of ties, and 363 by the repairs
   Spare cells        773    11,797   1.4%  placement
   Hold cells         461     4,471   0.5%  placement 2, clock tree 34, global route 399,
                                            ECO 26
   Port buffers       224     1,980   0.2%  placement
   Clock gates         35     1,080   0.1%  synthesis
   Other               29       194   0.0%  scan gates, antenna diodes
   All             51,180   847,129
   ==============  ======  ========  =====  ===============================================

Half of the area is flip-flops, and every one is the 63.5 um2 scan
flip-flop. The units keep their synthesized share: the register file
150,000 um2 (117,863 of it flip-flops), the solver 143,600, the mapper
127,600, the integrator 75,400, the resampler 72,800 and the top level's
buffers, ties and tree 135,900.

Measures
^^^^^^^^

Each measure below was tried on release 1.3's outline before the outline
changed, by its area at the global route and its slack after the ECO stage
(run r38). The SRAM read at 120 MHz (0.169 ns in run r36) is set by the
macro's clock-to-output and the read clock's lead, not by cells on the path,
and no measure touches the solver loop's cycles.

.. table:: Area measures

   =====================================  ==========  ==========  ========================================================
   Measure                                Estimate    Measured    Cost and risk
   =====================================  ==========  ==========  ========================================================
   The register file keeps five of the    -49,600     -49,600     The read ports form h00 and h11 as constants and h01
   eight coefficients of an entry                                 as sat16(-h10) in the read cycle; the integrator
   (RTL, ``pose_file``)                                           writes them so, and a proof compares the file with
                                                                  release 1.3's. 640 fewer registers.
   Clock tree sink clusters up to 250 um  -20,000     -22,500     Leaves drive 7 or 8 registers in place of 3, and the
   across, in place of 60 um                                      tree has 1,250 buffers in place of 2,914. Slew aim
                                                                  and skew bound stay. The longer leaf wires move the
                                                                  SRAM read clocks after routing (see below).
   Tie cells for up to 8 nearby pins in   -10,000     -1,700      The repair adds tie cells back where a tie's wires
   60 um bins, clustered by distance                              are long.
   Macro pins share tie cells             -6,000      +3,300      The repair gave 978 macro pins a tie of their own
                                                                  again, so each keeps one.
   Setup repair margin 0.4 ns in place    -10,000     +2,700      None found: the placement's repair is driven by slew,
   of 0.8 ns                                                      load and fanout on long nets, not by the margin.
   Timing-driven placement keeps none of  -23,000     +9,300      Later repairs add more than the placer kept.
   its buffers
   Placement density 0.5 or 0.6           -5,000      +400, or    0.6 overflowed the global route.
                                                      overflow
   Repair spends slack for area           -10,000     +3,700      Cells were sized up elsewhere.
   Smaller clock-tree buffers (buf_2)     -5,000      +6,300      More repair of the leaves' loads.
   Synthesis at high effort, or for area  -5,000      0           Synthesis's own estimate moved by 0.1%.
   The mapper takes the column from a     -82,000     not tried   The solver's loop would run a fifth pass for each
   fifth solver pass (RTL)                                        anchor (60 of its 64 cycles) with h00 to h02, and the
                                                                  mapper's projection and reciprocal (82,000 um2 at
                                                                  synthesis) and two of the register file's four read
                                                                  ports would go. That changes the architecture that
                                                                  the hand-off sheet names (four read ports) and the
                                                                  solver's schedule, so it needs its own review and
                                                                  is left for a later release.
   Registers wider than what they hold    -3,000      not tried   Synthesis without the keep policy drops only 49
                                                                  registers (33 of them hold the constant h11 in the
                                                                  solver's queue), too few to pay for new proofs.
   =====================================  ==========  ==========  ========================================================

The measured figures are areas at the global route against the trial
before each, on release 1.3's outline. The first three measures together
give 770,162 um2 after the ECO stage on that outline, 9.1% under release
1.3, with 0.163 ns of setup at 120 MHz (run r38). The goal of 762,000 um2
(10% under) is missed by 8,000 um2, about 1%, and only the mapper's change
would reach it. In release 1.4's own outline, with the clock gates at their
registers and the pins in release 1.3's order, the final layout holds
775,518 um2, 8.5% under release 1.3 (run r46). Release 1.4's RTL is frozen
with the register file's change alone.

Clock tree and hold cells
^^^^^^^^^^^^^^^^^^^^^^^^^

The tree builder fills each sink cluster up to 8 registers (the fanout
limit) within 250 um. At 60 um, release 1.3's clusters held 3 registers on
average, since the registers stand among the logic at the channel's low
density, and the tree took 2,914 buffers. Leaves still aim at 84 ps of
slew at the registers, and the skew bound of 0.15 ns stays.

The longer leaf wires make the placement estimates, on which the tree
stage sets the SRAM read clocks and the capture buffers, miss the routed
arrivals by up to 0.1 ns a bank: one bank's read clock led the mean by
0.283 ns and its capture registers came only 0.04 ns after the mean, which
left the SRAM read 0.072 ns at 120 MHz (run r39). The ECO stage therefore
trims these cells on the extracted wires before its hold repair
(``eco/00_clock_trim.tcl``). Each read clock's delay cell and driver, and
each capture buffer, takes the size of its list that brings its pins
nearest the aim (the mean less 0.38 ns, and the mean plus 0.15 ns) among
the sizes that keep the slew at those pins within 0.22 ns at the slow
corner, about 130 ps at the typical corner against sign-off's 150 ps (run
r43, where the trim by arrival alone left 189 ps). Only sizes change, so
the taps stay. The stage then fails unless each
bank's read clock leads the mean by 0.48 ns or less, 20 ps inside
sign-off's 0.5 ns, and its final timing, on the slow corner's wires scaled
as sign-off scales them, fails unless every mode keeps 0.05 ns of setup,
which covers the flow's error against sign-off (within 30 ps in run r36)
for the SRAM read at 120 MHz. A bank whose delay cell is already the
fastest of its list keeps its lead: bank 3 in run r39 led by 0.283 ns
with its capture registers 0.412 ns after its read clock, 0.174 ns of
setup.

The placement stage puts each clock gate at the median of the registers
that it clocks, after the placement for timing, and holds it there. A gate
inside the box of its many clock loads feels no pull from them, so the
placer had left seven gates toward the logic of their enables, 42 to 378 um
from their registers' best point, and their trees ran that far (release
1.3: 77 to 360 um, run r34). The line buffer's write gates stay at the
capture band, 32 to 36 um from the SRAM clock pins that the macros' halos
keep them from (run r41).

A delay cell drives 4 loads at most, since it charges a long wire slowly.
Hold repair in the tree, global-route and ECO stages keeps buffers of more
loads out of its reach, so that it does not turn them into delay cells,
and where it places one delay cell before more loads, the stage splits the
loads over copies of it with the same input (``flow/delay_cells.tcl``).
Each stage then checks every delay cell of the layout, and fails on one
with more than 4 loads. Release 1.3's check covered only the ECO stage's
own cells, and its layout holds two earlier delay cells of 5 loads.

Outline
^^^^^^^

Three figures bound the outline, and the largest of them binds:

* The 52% rule. With ``floorplan.py derive`` at the placed area
  ``cell_area_basis`` the die is 3,096.96 x 1,935.36 um for 770,000 um2
  (3,090.72 x 1,931.58 um for the goal of 762,000 um2).
* The strips. Four macros of 685.49 um, two pair slots of 10 um, the west
  and east margins of 20 and 25 um and a gap of at least 50 um, which
  ``floorplan.py`` refuses below, need 2,857 um, a die of 2,857 x 1,786 um.
* The channel. It must hold the cells that do not stand in the bands and
  the gaps at no more than the density that routed in release 1.3, whose
  577.5 um channel held 847,129 um2 at 47% of its area. At that density
  770,000 um2 need 532 um across the 3,077.8 um core, against 559.0 um
  between the strips of the 52% outline.

The 52% rule binds. The gap narrows from 332.2 to 290.0 um and the channel
from 577.5 to 559.0 um, so the wires that climb the gap and turn at its
mouths have less room, which the route margin measures in the new outline
(see Routing).

Floorplan
---------

Release 1.0 froze its RTL at commit 74fb2ad with 43,491 cells at synthesis,
and the outline with it: 3,139.20 x 1,961.82 um, a die area of 6,158,545
um2, which releases up to 1.3 kept. Release 1.4 freezes its RTL at commit
62d92da, the register file's change (see Area of release 1.4), with 37,957
cells at synthesis, and derives its outline from 770,000 um2 of placed standard cells,
the area that its measures gave on the old outline: 3,096.96 x 1,935.36 um,
a die area of 5,993,733 um2, 2.7% less. ``floorplan.py`` refuses an outline
in the settings that differs from the one that ``cell_area_basis`` gives.

The die is a rectangle 1.6 times as wide as it is high. At RTL freeze its
size is set so that utilization, standard cells without fill plus macros over
the core less the PLL keep-out, is 52%. The PLL keep-out is the south-east
corner, 20% of the width by 30% of the height, with no cells, wires, pins or
grid on any layer. It is the chip's area, so it is not counted as the block's.
Sign-off's ``utilisation_pct`` divides by the whole core and reads about three
points lower.

The eight macros form two strips of four. Their pin edges face a horizontal
channel across the middle of the die. The north strip stands 15 um below the
north edge (orientation R0, pins down) and holds the even-word banks. The
south strip sits just above the keep-out (MX, pins up) and holds the odd-word
banks. Column ``k`` from the west holds row phase ``k``. The macros block
Metal1 to Metal4, and Metal5 runs east-west, so nothing crosses a strip from
north to south. Each strip has a feed-through gap between its second and
third macro: the north gap carries the gyro stream and holds the gyro FIFO's
write side, and the south gap carries the test ports up from the south band.

The register file stands in the middle of the channel, in a region of its
own (see `Routing`_). The placer puts the other units round it by their
wires. In release 1.6.2's layout the gyro integrator stands at the
channel's west end, the solver east of the file, two thirds of it in the
channel, the output stage at the channel's east end by its pins, and the
mapper and most of the input packer in the south band, with the
resampler across both (run r69). Each bank's capture register sits along
its pin edge.

.. table:: Pins

   ===============  ================================  ==============
   Interface        Edge                              Budget
   ===============  ================================  ==============
   Pixel in         west                              4.0 ns
   Pixel out        east, north of the keep-out       5.5 ns
   Gyro             north, above the north gap        9.0 ns
   Clock and reset  east, beside the keep-out
   Scan, test       south, west of the keep-out       16 ns, 5.0 ns
   ===============  ================================  ==============

From release 1.4 the pins keep release 1.3's order along each edge, since
the chip's top level connects to them in that order. ``flow/pin_order.tcl``
holds the order, written by ``scripts/pin_order.py`` from release 1.3's
final DEF, and each interface's pins stand as one group in that order
within their region. The pin placer had chosen the order anew for each
layout, so release 1.3's order already differed from release 1.2's.

Clock tree
----------

``core_clk`` enters on the east edge just above the keep-out and reaches
5,848 flip-flops, 121 clock gates and 32 macro clock pins. Its tree is laid
out by ``flow/clock_trunk.tcl`` from the floorplan, so that its levels follow
from the strips and the register count rather than from the placement. The
tree builder then builds only the trees below the taps and below the gates.

Almost all logic lies in two bands: the channel between the strips and the
south band under the south strip, joined by the south gap. A register
belongs to the channel when it stands above the middle of the south strip.
Each band is cut across into columns of equal register count, at most 512
registers each (eight cubed), which gives seven columns in the channel
(3,487 registers) and five in the south band (2,377) on release 1.4.1's
placement. These counts take each gate's loads, the write gates' 16 macro
clock pins among them. Each column has a tap at the centre of its sinks.

.. table:: Levels of core_clk

   =======  ==============================  ===============================================
   Level    Cells                           Place and load
   =======  ==============================  ===============================================
   1        root, ``sg13g2_buf_16``         the channel's south-east corner, the first row
                                            above the south strip, 380 um from the pin
   2        4 hubs, ``sg13g2_buf_16``       together on the channel's centre line above
                                            the south gap, 1,550 um west of the root. One
                                            drives the channel's taps west of the gap, one
                                            those east of it, one each the south band's
                                            taps west and east of the gap, down the gap
   3        12 taps, ``sg13g2_buf_2`` to    one per column, sized so that the column's
            ``sg13g2_buf_16``               registers reach the mean (below)
   4 to 6   tree builder, ``sg13g2_buf_4``  clusters of 8 sinks within 250 um, 0.10 ns of
            and ``sg13g2_buf_8``, or a      skew within a tap, 0.20 ns of slew aimed at the
            clock gate and its buffer       registers at the slow corner; the cluster size
                                            and distance set these levels, not the fanout
   7        leaf buffers                    8 registers each
   =======  ==============================  ===============================================

The trunk's wires (root and hubs) are routed on Metal4 and Metal5 at four
times the width and twice the spacing. A register then stands seven or
eight cells below the pin, and at most nine. The target is ten levels,
clock gates counted.

The builder sizes by load beyond the list that it is given, and with
``sg13g2_buf_16`` on it took that size for half of its cells, leaves of
seven registers among them, so the tree stage bars the larger sizes while
it builds. Its own slew aim from the libraries, 84 ps, gave levels of one
or two loads below each tap. The gates' enables are buffered before the
tree is built, because each now reaches copies across the die.

Every clock gate is copied into each column that holds its registers, and
a column's registers of one gate are split into copies of at most 64, eight
leaves of eight, each copy at the centre of its registers. The 31 gates of
the design and the 11 spare gates on ``core_clk`` become 121 cells. A gate
stands in place of a buffer level, and the builder puts one buffer behind
it for its leaves, so a gated register is at most one level deeper than a
free one. One gate over a whole
unit, such as the solver's over 1,011 registers on both bands, had put up
to seven levels behind the gate, and the builder padded every other branch
of its tap to match. The copies share the gate's enable and test enable, so
they are equal by construction, and the equivalence proofs of the final
netlist compare registers behind them.

The builder first builds the trees behind the gates, then each tap's tree,
taking each gate's own delay into the balance. The taps are then sized
among ``sg13g2_buf_16``, ``_8``, ``_4`` and ``_2`` to bring each column's
mean nearest the mean over all registers, with the slew at the tap's loads
under 0.22 ns. A tap that stays more than 0.05 ns early at its smallest size
gets one buffer in front of it. The same sizing runs again on the routed
wires in the ECO stage, first of its steps: it sizes the taps, trims the
read and capture clocks, then repairs hold, setup and hold again, and its
final table times setup and hold in every mode.

Each bank's two read clock pins (``B_CLK`` and ``B_BIST_CLK``) take a buffer
of their own, behind a delay cell, on an ancestor of the capture registers'
leaf, chosen to lead the registers' mean by 0.38 ns (DR-48). The delay cell
is there even where the estimate needs none (``sg13g2_buf_1`` at least), so
that the ECO stage's trim on the routed wires can delay a read clock as
well as hasten it: a long wire from the tap can arrive a quarter of a
nanosecond earlier routed than estimated (run r62). The climb from the
leaf therefore judges each ancestor with the shortest delay cell, and
stops at the first that is early enough with it (run r69). Each bank's capture registers
stay 0.15 ns past the mean through a buffer of their own, as in release 1.3
(see Speed grade of 120 MHz). Port A's clock pins stay behind their write
gates. ``gyro_clk`` keeps a builder's tree from its pin on the north edge
to its 276 registers in the north gap.

The figures below are from run r55's final layout (commit 77716cc) on the
slow and fast corners' scaled parasitics, and they are the estimate that
the targets are held to. Switched capacitance counts each net's wire and
pins, at the cells of the level that drive it. The power is the workload's
at 100 MHz, by the power split of sign-off's power check on that layout.

.. table:: Arrival and load by level, run r55

   ==============  ===============  ===============  ======================
   Level           Slow, at input   Fast, at input   Capacitance driven
   ==============  ===============  ===============  ======================
   1 root          0.08 ns          0.03 ns          0.35 pF
   2 hubs          0.35 ns          0.16 ns          1.22 pF
   3 taps          0.65 ns          0.30 ns          1.24 pF
   4               0.89 ns          0.40 ns          1.80 pF
   5               1.07 ns          0.48 ns          2.99 pF
   6               1.25 ns          0.55 ns          9.24 pF
   7               1.44 ns          0.63 ns          24.40 pF
   8 and below     1.61 ns          0.70 ns          12.69 pF
   Registers       1.64 ns mean     0.71 ns mean
   ==============  ===============  ===============  ======================

The totals are a mean arrival of 1.64 ns at the slow corner (2.49 ns in
release 1.4.1 on the same parasitics, run r49's layout) and 54.0 pF of
switched capacitance against 54.8 pF. The trunk takes 0.65 ns of the
insertion on average: the root's 1,550 um to the hubs, and up to 1,550 um
more from a hub to the channel's west end or about 2,300 um to the south
band's west end. The levels below each tap take the rest. The hubs' inputs
see 0.21 ns of slew at the slow corner.

Two figures miss their targets. The registers lie 0.267 ns apart at the
slow corner against 0.20 ns (0.256 ns in release 1.4.1), because the
builder's tree below one tap can come out two levels deeper than the
others', and sizing a tap can delay an early column but not bring a late
one earlier. The clock tree draws 9.03 mW at 100 MHz against 7.0 mW
(7.95 mW in release 1.4.1), with the registers' clock pins at 12.24 mW as
before: the tree has 1,544 cells against 1,268, and the taps' trees above
the gate copies run in every cycle, where release 1.4.1's large gates
stopped whole subtrees. ``signoff/pending`` gives the measures taken for
both.

``make clock-report`` checks the targets in a session for each corner: a
mean arrival of at most 1.8 ns, a skew of at most 0.20 ns without the
capture registers and at most ten levels at the slow corner, and at both
corners each read clock's lead on the mean between 0 and 0.48 ns (inside
sign-off's 0.5 ns) and each bank's capture registers between 0.25 and
0.60 ns after its read clock at the slow corner.

Spare cells
-----------

The layout carries spare cells so that a logic fix after release can be made
in the metal and via layers alone. The groups are placed before the clock
tree, from the scan-stitched placement, and stay fixed while the placement
for timing moves the logic around them.

.. table:: Spare cell mixes

   ======  ================================================  =====  ======
   Mix     Cells, one of each                                Ties   Groups
   ======  ================================================  =====  ======
   Full    NAND2, NOR2, INV, BUF, A21OI, MUX2, XOR2, scan    3      49
           flip-flop
   Small   NAND2, NOR2, INV, scan flip-flop                  2      37
   ======  ================================================  =====  ======

The inverter and buffer have drive 2, the other gates drive 1.

The full mix covers what a typical fix needs: a gate in each sense, an
inversion, a buffer for a longer wire, a complex gate, a select, a
comparison and one register. The 47 full groups make about 1% of the
37,793 placed logic cells of release 1.4, and are placed at the centres of
a weighted k-means clustering of the placed logic, so that each unit gets
groups in proportion to its cells. Groups of the small mix are then added
at the logic farthest from any group until every 30 um bin of logic lies
within 150 um of a group, which took 36 more in release 1.4's smaller
outline (worst 145.9 um), against 37 in release 1.3 and 27 in release 1.2,
since the capture registers stand at their pins along the strips. These
serve sparse logic, chiefly the port buffers along the edges and the
capture registers along the strips. In all release 1.4 has 83 groups of
733 cells, 83 of them spare flip-flops (run r46; release 1.3: 86 groups of
761 cells; release 1.2: 76 groups of 701 cells; release 1.0.1: 54 full
groups and 756 cells).

Every input is tied low by an ``sg13g2_tielo`` cell of the group, with at
most 8 loads each, and every output is open. The gates and ties are
``dont_touch``, so repairs leave them alone. The spare flip-flops are not,
because the clock tree builder must take them as sinks. A spare flip-flop
is held in reset, since its ``RESET_B`` is tied low with its other inputs.

Each spare flip-flop takes the root clock of the nearest flip-flop through
a clock gate (``sg13g2_slgcp_1``) shared with the other spare flip-flops
of its region. The spare flip-flops of each root clock are split by
position into regions of at most 8, by cutting the longer side of each
region's extent, and each gate is placed at the logic nearest to its
flip-flops' centroid. The gate's enable is the synchronized reset of its
clock domain (``u_core_reset.reset`` or ``u_gyro_reset.reset``) and its
test enable is ``scan_en``, so the spare flip-flops take the clock only in
reset and in scan shift, and every register has a clock in every mode. The
tree builder gives each gate a tree of its own. For the 82 spare
flip-flops on ``core_clk`` and 1 on ``gyro_clk`` of release 1.4 this makes
11 gates and one, 12 cells beside the 733 of the groups, whose clock pins
replace 83 flip-flop clock pins on the running trees (release 1.3: 84 and
2 flip-flops; release 1.2: 73 and 3 flip-flops, 10 and one gates). The regions span up to about
1 mm, so each gate's tree runs 6 to 14 buffers. Regions of 8 keep that count
low, while a fix that ties a gate open wakes at most 7 unused flip-flops.

A fix takes a spare flip-flop into service in the metal layers alone,
either by tying its region's gate open or by moving its clock pin to a leaf
net of its clock that has room under the fanout limit of 8. From release
1.4 on, most leaves drive 7 or 8 registers (DR-59), so the gate is the
first route and a leaf with room serves only where one lies within reach. The trial
edit list ``tests/cases/eco_trial_flop`` does the first, and ``make
eco-trial`` the second (run r35). Spare cells are
named ``spare_gNN_KIND`` (for example ``spare_g07_flop``), the gates
``spare_cg_NN`` and their clock nets ``spare_cg_NN_clk``. The project's
dead-register, floorplan and scan checks count the spare flip-flops apart
by their name.

.. figure:: images/layout.png

   Final layout of release 1.4 (run r46), with the spare groups marked in
   red and the clock gates in green.

Power
-----

Metal1 rails follow the rows. Metal5 stripes run east-west over the channel
and over the macros, where they meet the macros' Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins (``VDDARRAY!`` on ``VDD``). TopMetal1 stripes
run north-south over the whole die except the keep-out, and are the block's
``VDD`` and ``VSS`` pins. TopMetal2 is the chip's. The static drop is at most
3% of 1.08 V on each rail at the workload's power, from the chip's supply
to the cells, and the chip's grid and the block share it: 1% (10.8 mV) for
the block, from its TopMetal1 straps to its cells, and 2% for the chip's
grid down to those straps. Sign-off checks the block against the locked 3%
with its straps as ideal sources, and its figure is read against the 1%.

The stripes are 3 um wide, and each net's stand 151.2 um apart, so that a
stripe comes every 75.6 um. Each stripe drops a via stack to every rail of
its net, which blocks Metal2 to Metal5 under it. ``floorplan.py`` places
them from the outline: the TopMetal1 offset, on a 0.1 um grid, keeps every
stripe farthest from the edges of the slots between paired macros, of the
gap and of the gap's mouths, 14.5 um or more in release 1.4's outline, and
the Metal5 offset, in half rows, keeps the channel's straps farthest from
its edges, 42.7 um in release 1.4's outline, clear of the bands where the
buses to the macros' pins run. Release 1.3's fixed offset of 7.7 um kept
only 6.3 um from the west slot's edge. The block's drop stays far below its
share of 10.8 mV at this pitch (4.32 mV in release 1.3, run r36).

Routing
-------

Signals are routed on Metal2 to Metal5 along the cells' grid. Metal2 and
Metal4 run north-south at a pitch of 0.48 um, and Metal3 and Metal5 run
east-west at 0.42 um, so a global-routing cell (gcell) of 7.2 um holds 15
tracks on Metal2 and Metal4 and 17 on Metal3 and Metal5.

The global router removes what it can see from these tracks. The macros
leave no track free on Metal1 to Metal4 (their obstructions and Metal4
supply pins cover them), the keep-out blocks every layer, and the grid's
straps and via stacks block the tracks under them. Without adjustment the
router counts 1,013,000 Metal2 crossings of gcell edges outside the macros
and the keep-out. The adjustments therefore cover only what the router
cannot see, which is the access to cell pins and the landing of vias.

Each pin takes a Metal2 track for its access and a landing on Metal3, and a
wire that passes through a gcell needs a track that is free along its whole
length. With ``p`` pins on random tracks, a layer of ``n`` tracks keeps
``n x ((n - 1) / n)^p`` of them free, so the cut is ``1 - ((n - 1) / n)^p``.
The global-route stage counts ``p`` from the placed cells' signal pins in
72 um tiles, over each tile's row area, and cuts every row by the tile at
the 90th percentile, since the router spreads the wires of the few denser
tiles into their neighbours. In the final layout the median tile holds 3.5
pins a gcell, the 90th percentile 6.1 and the densest 10.1, which gives cuts
of 0.34 on Metal2 and 0.31 on Metal3.

The placement spreads those denser tiles too (``flow/pin_density.tcl``).
Before its repairs, the placement stage pads every movable cell of a tile
denser than the one at the 90th percentile with two free sites on either
side, and legalizes; the repairs then time and buffer the spread cells. In
release 1.4's layout without it, the route margin's one edge over capacity
stood in such a tile, among the resampler's and the mapper's cells above
bank 5, the die's densest (run r46). The spread takes the densest tile from
12.0 to 8.9 pins a gcell, and the global route then passes with every cut
5% and 8% deeper. One site of padding only moved the edge to another dense
tile, and the placer's own swelling for routes left the placement as it
was, since its estimate stood under its target (run r48). About 45,000 vias land on Metal4 and
15,000 on Metal5 in the 69,000 gcells outside the macros and the keep-out,
less than one a gcell, so one track is kept for them on both layers. An
adjustment of 0.05 does that, since the router takes whole tracks: 14.25
of 15 become 14, and 16.15 of 17 become 16.

.. table:: Global-route adjustments

   ======  ============  ======================================
   Layer   Outside rows  In rows
   ======  ============  ======================================
   Metal2  0             from the pins, 0.34 in the final layout
   Metal3  0             from the pins, 0.31 in the final layout
   Metal4  0.05          0.05
   Metal5  0.05          0.05
   ======  ============  ======================================

The rows form areas of equal extent: the channel, the two gap columns and
the band south of the south strip, cut where the mouths interrupt them. The
stage finds them from the rows and snaps each to whole gcells, since the
router cuts a gcell that a region only touches, and a gcell on the border
of two areas would be cut twice. The slots between the two macros of a
pair, the halos and the strip margins hold no pins and keep their full
capacity. This matters most in the slots, which carry the wires between the
south band and the channel.

The buses that climb a gap turn along the channel where the gap opens into
it. Each gap's mouth therefore holds wires alone: a placement blockage
60 um into the gap and 60 um into the channel, and 60 um either side of the
gap, with the rows cut under it, so that no cell and no rail with its
TopMetal1 via stacks takes the tracks of the turns. The TopMetal1 stripes
stand clear of the slots, the gaps' edges and the mouths' edges (see
Power), since a via stack at every rail takes the tracks of the busiest
columns there. The placement density of 0.41 spreads the cells over the
channel.

The south mouth carries the most turns: the memory test's buses to all
eight SRAMs and the pixel input's write data climb the gap from the south
band and turn west and east along the south strip's pin edge. Each measure
below answers a cause that the global route showed at the mouth's ends:

* The mouth reaches 150 um into the channel, where 45 um filled its six
  gcell rows of exits, and 60 um into the gap, whose last rows were the
  first edges over capacity once every cut was 5% deeper (run r34). The
  capture rows beside the mouth stay open to the capture registers of the
  bank pins below them.
* The mouth reaches 60 um either side of the gap, where 45 um left the
  east edge of release 1.4's narrower mouth 2 tracks over (run r39).
* Lanes of wires alone, 240 um long and nine cell rows (34.02 um) high,
  run along the strip's pin edge just above the capture bands on both
  sides of the mouth, where the buses to the south banks' pins turn and the
  repairs' buffers on them had lined up in the first free rows. Three rows
  served release 1.3's wider gap; release 1.4's mouth edge overflowed with
  three and six (run r39). Lanes of the same length run along the strip's
  south edge on both sides of the gap's south end.
* The south gap has no rows. Its rows held the test ports' buffers, whose
  rails' via stacks in release 1.4's 290 um gap took the tracks that the
  buses climb by (run r39). The ports' buffers now stand in the south band.
* The south ends of the gap and of the slots between paired south macros
  hold no cells for 20 um either side and 30 um into the south band, where
  the wires from the band enter them.
* Port A's test multiplexers and port B's test gates (the 146 cells
  between the ``mbist_a_*`` and ``mbist_b_*`` ports and the macros' inputs)
  stand in a region ten rows high across the south gap's width, at the
  north end of the south mouth. Only the ports' own wires then climb the
  gap, and no test wire crosses a slot between paired south macros, which
  the global route had filled (run r62).
* The register file stands in a region of 1,000 x 270 um in the middle of
  the channel, centred on the gaps, from 204 um above the south strip to
  25 um below the north mouth. Left to the placer, a netlist of one gate
  more put the file at the channel's west end and part of it in the south
  band, and 521 nets crossed the south strip against 273 (run r66). With
  the region 393 cross. The placer keeps every other cell out of a
  region's area.
* The south band holds no cells from 200 um west of the slot between the
  east pair to the keep-out. Below the east pair the band ends against the
  keep-out, so a cell there reaches the channel only through that slot.
  With one flip-flop more the placer put 1,094 solver cells there, and the
  global route after the timing repair ran 2 tracks over at the slot's
  south end. With the pocket alone kept clear the cells stood at the
  slot's west side instead (run r69).
* Every constant pin gets a tie cell near it (``flow/ties.tcl``): up to 8
  pins share one, grown by distance from a corner of each 60 um bin, a
  macro pin has its own, and ties of capture registers stand inside the
  capture bands. The netlist holds two tie cells, and in release 1.2 they
  fed every constant pin through a tree that the repairs had grown to
  1,281 buffers across the die (run r34).
* Port A's functional and memory-test pins share one bus in the RTL (see
  Speed grade of 120 MHz), which removes one of the two 42-bit buses that
  reached all eight macros.

``make route-margin`` routes the global-route stage's database again with
every capacity cut 5% deeper and stops on any edge over capacity. Release
1.3's layout passed at 5% and at 8%, and first overflowed at 10% (run r34).
Release 1.4's layouts passed at 5% (runs r39 and r41), and the released
one ends 1 track over at 5% while it passes at 8% (run r46). With the
dense tiles spread, the layout passes at 5% and 8% and first overflows at
10%, by 1 track (run r48).

Global routing must end with no gcell edge over its capacity, both before
and after the repairs that follow it. The second route is a full one, with
150 rounds of rip-up, because an incremental update stopped a track short.
That route leads some repaired nets round the full slots, so the loads are
repaired once more on its routes and a third full route follows. Without
it, drivers of nets across the south strip stood at up to 1.09 times their
limit, and the ECO's resize of them ran its route over (run r66). The
stage stops on any overflow, so that detailed routing never starts from it.

The ECO stage's incremental global route must also end with no edge over its
capacity. Its edits are kept few for that reason. The load repair judges each
driver against its own Liberty limit at 1.18 times its extracted load (the
1.12 of sign-off's slow extraction and 5% for the routes that the ECO lays
again). A single limit of 250 fF for every driver had upsized over 200 large
buffers whose own limits are 1.2 pF or more. Their nets, routed again, ended
2 tracks over capacity in the 10 um slots between paired south macros (runs
r16 and r20). A driver over its limit takes the next size of its family that is in
use. A scan flip-flop keeps its size, since every flip-flop must stay the
scan cell, and its output gets an ``sg13g2_buf_4`` instead (run r71).
