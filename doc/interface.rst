Interface
=========

``rsc_top`` has three AXI4-Stream interfaces, a clock and reset pair for each
clock domain, and test ports. The function behind them is in
`the specification <plan.rst>`_. Release 1.2 changes nothing that you see
at the ports: its clock gates and held SRAM words leave every output as in
release 1.1 in every cycle, and only the power drops.

Ports
-----

.. table:: Ports of ``rsc_top``

   ======================  ===  =====  ========  ==========================================
   Port                    Dir  Bits   Clock     Meaning
   ======================  ===  =====  ========  ==========================================
   ``core_clk``            in   1                100 MHz, or 120 MHz in the 120 MHz grade
   ``core_rst_n``          in   1      async     core reset, active low
   ``gyro_clk``            in   1                50 MHz, asynchronous to ``core_clk``
   ``gyro_rst_n``          in   1      async     gyro reset, active low
   ``pixel_in_tdata``      in   8      core      pixel or configuration byte
   ``pixel_in_tvalid``     in   1      core
   ``pixel_in_tready``     out  1      core      from a register
   ``pixel_in_tuser``      in   2      core      bit 0 start of frame, bit 1 configuration
   ``pixel_in_tlast``      in   1      core      end of line or of a configuration packet
   ``pixel_out_tdata``     out  8      core      corrected pixel
   ``pixel_out_tvalid``    out  1      core
   ``pixel_out_tready``    in   1      core
   ``pixel_out_tuser``     out  1      core      start of frame
   ``pixel_out_tlast``     out  1      core      end of line
   ``gyro_in_tdata``       in   64     gyro      {delta, rate_z, rate_y, rate_x}
   ``gyro_in_tvalid``      in   1      gyro
   ``gyro_in_tready``      out  1      gyro
   ``scan_en``             in   1      core      scan shift enable
   ``scan_in``             in   10     both      chain inputs, chain 9 on ``gyro_clk``
   ``scan_out``            out  10     both      chain outputs, 0 unless ``scan_en``
   ``mbist_en``            in   1      core      memory test mode
   ``mbist_a_men``         in   1      core      port A enable, all banks
   ``mbist_a_wen``         in   1      core      port A write
   ``mbist_a_addr``        in   10     core
   ``mbist_a_din``         in   32     core
   ``mbist_a_bm``          in   32     core      bit mask
   ``mbist_b_men``         in   1      core      port B enable, all banks
   ``mbist_b_ren``         in   1      core      port B read
   ``mbist_b_addr``        in   10     core
   ``mbist_sel``           in   3      core      bank whose read data goes out
   ``mbist_dout``          out  32     core      0 unless ``mbist_en``
   ======================  ===  =====  ========  ==========================================

``gyro_in_tdata`` bits 15:0 are ``rate_x``, 31:16 ``rate_y``, 47:32
``rate_z`` and 63:48 ``delta``.

Transfers
---------

A beat is transferred at a rising clock edge where ``tvalid`` and ``tready``
are both high. The block follows AXI4-Stream: once it raises
``pixel_out_tvalid`` it holds the beat until it is taken. It does not wait for
``tready`` before raising ``tvalid``. ``pixel_in_tready`` and
``gyro_in_tready`` may rise and fall whether or not ``tvalid`` is high.

Pixel input
^^^^^^^^^^^

A frame is a beat with ``tuser = 01`` followed by ``W x H - 1`` beats with
``tuser = 00``. ``tlast`` should be set on the last pixel of each row, but the
block places pixels by count and ignores it on pixel beats. Beats with
``tuser[1]`` set are configuration bytes, whatever ``tuser[0]`` is, and may
come between any two beats, inside a row too. A configuration packet is 22
such beats with ``tlast`` on the last, and takes effect at the next start of
frame.

.. table:: Pixel input cases

   ===============================================  ==================================
   Case                                             Outcome
   ===============================================  ==================================
   Pixel beat while a start of frame is awaited,    accepted and dropped
   ``tuser[0]`` low
   Pixel beat with ``tuser[0]`` in mid-frame        stored as an ordinary pixel
   Configuration packet shorter or longer than 22   discarded
   Start of frame during a configuration packet     packet discarded, frame starts
   Two complete packets before a start of frame     the later one applies
   Packet with an unsupported size                  discarded
   Start of frame ``n + 2`` before frame ``n``'s    ``tready`` stays low until it is
   last output pixel has been fetched               (two frames in flight)
   ===============================================  ==================================

``pixel_in_tready`` is low in core reset, for 10 cycles after it, and
whenever the row that the next beat could complete would need a line-buffer
slot still in use.

Pixel output
^^^^^^^^^^^^

Each frame leaves as ``W x H`` beats in raster order with the same ``W`` and
``H`` as it came in. ``pixel_out_tuser`` is set on the first pixel of a frame
and ``pixel_out_tlast`` on the last pixel of each row. Frames leave in the
order in which they arrived. The first pixel of a frame leaves after source
row ``min(H - 1, S/2 - 1)`` and the poses of its groups have been written.

Gyro input
^^^^^^^^^^

Each beat is one sample: three signed rates and the unsigned time since the
previous beat. ``gyro_in_tready`` is low while either reset is seen on the gyro
side, and when the four-word FIFO is full. The integrator reads a beat only
when it needs a later time than it has, so the FIFO applies backpressure when
the gyro stream runs ahead of the pixels. It reads no beat between frames or
while it may not write its next group (behind an output stall), and it
leaves the beat in the FIFO while it makes a fallback in a lag wait that has
seen a beat, or after a lag fallback. Once it reads again, it takes queued
beats one every six ``core_clk`` cycles.

Your gyro sender must meet the specification's rules (Gyro integration). A pose
that no beat covers yet waits for the gyro, and falls back to the last
beat's rates once the gyro wait count reaches 16,384 ``core_clk`` cycles
(163.84 us at 100 MHz and 136.5 us at 120 MHz, the gyro timeout of the
specification). A beat in the gyro FIFO clears the count, except in a lag
wait and after a lag fallback. The block is in a lag wait while the next
row to issue (the first row whose last anchor has not been issued) waits
for a pose that the integrator may write and the input is held
(``pixel_in_tready`` low) or lies between frames. There the count is
cleared only by the lag wait's first beat and by each queued beat that runs
ahead of the rows, and the end of a lag wait that saw a beat clears it
again unless the timeout has run out. The specification defines a beat that
runs ahead and gives the register equations (Lagging stream).

A stream within the sender's rules never causes a fallback, however long its
samples queue, except in the state that follows a lag fallback (the last
row of the table below). Neither a stopped stream nor a lagging one stops
the video.

A stream whose beat interval and latency add up to more than the line
buffers' run-ahead holds ``pixel_in_tready`` low, and the sensor side must
buffer the pixels that arrive meanwhile. So does a queue that the
integrator takes at a frame's start. The run-ahead is shorter at a larger
``ENTRIES`` and at 120 MHz. The specification gives the hold for each
``ENTRIES`` at 100 and 120 MHz, and for a queue (Gyro integration).

.. table:: Gyro stream and the ports

   =================================  =========================================================
   Gyro stream                        What you see
   =================================  =========================================================
   Beats ahead of the pixels          ``gyro_in_tready`` low while the FIFO is full.
   Beats late, within the sender's    rows wait for their poses, and once the line buffers
   rules                              fill ``pixel_in_tready`` stays low until the beat
                                      arrives. No pose falls back.
   Samples queued within the          once the integrator reads again it takes one beat every
   sender's rules, for any time       six cycles, and the rows, and once the line buffers
   (between frames, behind an         fill ``pixel_in_tready``, wait meanwhile. In a lag
   output stall)                      wait the backlog's beats that it takes six cycles
                                      apart run ahead of the rows and clear the gyro wait
                                      count. No pose falls back.
   Stream stopped, and no lag wait    the first fallback starts 16,386 cycles after the FIFO
   saw its last beats                 last held a beat. ``pixel_in_tready`` is low for at
                                      most that time after the FIFO last held a beat, plus
                                      the passage of the rows whose window starts where the
                                      waiting row's does (``(S/2 + 1) x W + 256`` cycles with
                                      ``pixel_out_tready`` high, since near a frame's top up
                                      to ``S/2 + 1`` rows share the window start row 0, and
                                      elsewhere one row). Every pose from then on falls back
                                      as soon as a row waits for it.
   Stream stopped after beats in a    the first fallback starts 16,386 cycles after the last
   lag wait                           restart of the count, which is the latest of the lag
                                      wait's first beat, a queued beat that ran ahead of the
                                      rows, and the end of a lag wait that saw a beat before
                                      the timeout ran out. This can come before or after
                                      16,386 cycles from the last beat (the specification
                                      gives both cases). ``pixel_in_tready`` is low for at
                                      most that time after that restart, plus the passage of
                                      rows given above. Every pose from then on falls back as
                                      soon as a row waits for it.
   Beats keep coming while their      the waiting pose falls back at most 16,386 cycles after
   time lags the rows                 the latest of the lag wait's start, its first beat and
                                      a queued beat that runs ahead of the rows. Such a
                                      stream has those only while the integrator takes a
                                      backlog that queued while it could not read. A row's
                                      retirement or a start of frame breaks the lag wait and
                                      restarts the count, so a row waits at most 131,080
                                      cycles (four lag waits of up to 32,770 cycles) plus
                                      the time for which the input flows meanwhile and the
                                      time that the integrator takes the backlog (the
                                      specification gives it).
                                      After the first such fallback every pose that a row
                                      waits for falls back at once. Later beats are taken for
                                      the next group whose time lies past the current beat,
                                      and each adds its rates and delta once.
   Stream restarts after a stopped    the first new beat clears the timeout and is taken for
   stream's fallback                  the next pose that needs it. Every beat counts once,
                                      and poses already written stay as they are.
   Gyro reset (``gyro_rst_n``)        the FIFO's beats are dropped (see `Resets`_), and the
                                      integrator restarts gyro time in the first cycle after
                                      the synchronized reset rises in which it neither reads
                                      a beat nor forms a pose. The restart ends the state
                                      that follows a lag fallback and clears the gyro wait
                                      count where the lag rules held it, so the new stream's
                                      rows wait for its first beat as after any gyro reset.
                                      The count runs on while the reset is held, as for a
                                      stopped stream.
   After a lag fallback               poses that a row waits for fall back at once until the
                                      integrator's current beat covers its group or a gyro
                                      reset restarts gyro time. After a covering beat the
                                      timeout stays until the next beat or a gyro restart
                                      clears it, and normal timing returns. After a gyro
                                      restart it starts at once (see the row above). Without a
                                      gyro reset this has no bound. With a stream back within
                                      the sender's rules it lasts until the rows fall behind
                                      the sensor, as in an output stall, which can take any
                                      number of frames.
   =================================  =========================================================

Where requests meet
-------------------

.. table:: Shared resources

   ===============================================  ==========================================
   Requests                                         Outcome
   ===============================================  ==========================================
   Pose write and read of one entry, same cycle     the read returns the old entry
   Line-buffer write and read of one address        never happens: a slot is written only
                                                    once no window in flight holds its row
   Pose write of a group whose entry holds a        the write waits, and the gyro FIFO
   group still inside a window in flight            fills and holds ``gyro_in_tready`` low
   FIFO write and read in one cycle                 both happen; order is by the pointers
   Gyro beat reaching the core side in the cycle    the order is free: the pose either falls
   in which the gyro timeout runs out (a beat       back or is formed from the beat, and
   offered within about one ``gyro_clk`` and two    either pose is correct. Outside a lag
   ``core_clk`` cycles of it)                       wait, a beat in the FIFO one cycle
                                                    earlier always wins. In a lag wait that
                                                    has seen a beat, and
                                                    after a lag fallback, the fallback wins
                                                    over a beat still in the FIFO, which may
                                                    have waited there about 16 cycles. A lag
                                                    wait's first beat wins only if the
                                                    integrator takes it in the cycle in which
                                                    it arrives.
   Pixel and configuration byte for the same        configuration beats never use a line-
   start of frame                                   buffer slot; the packet applies from the
                                                    start of frame that follows it
   Output stall and SRAM read                       the read is not made, and the capture
                                                    register keeps its data
   Memory test and functional access                ``mbist_en`` selects the macros' BIST
                                                    pins; it may change only in core reset
   BIST write and read of one word at one edge      the read data is undefined, because the
                                                    macro has no conflict handling (the kit's
                                                    model returns the old word); never read a
                                                    word at the edge that writes it
   ===============================================  ==========================================

Resets
------

.. table:: Reset outcomes at the ports

   =================  =====================================================================
   Reset              What you see
   =================  =====================================================================
   ``core_rst_n``     ``pixel_in_tready`` and ``pixel_out_tvalid`` go low within three
                      cycles. ``pixel_in_tready`` rises after the 13th rising edge that
                      samples ``core_rst_n`` high. ``gyro_in_tready`` goes low within
                      three ``gyro_clk`` cycles and rises after the third rising edge of
                      ``gyro_clk`` that follows the core side's release, which comes at
                      the second ``core_clk`` edge that samples ``core_rst_n`` high
                      (80 ns at most after the release).
                      Frames in flight are lost. The next frame starts at the first
                      start of frame after the release, with the reset configuration
                      unless a packet comes first.
   ``gyro_rst_n``     ``gyro_in_tready`` goes low within three ``gyro_clk`` cycles and
                      rises after the third rising edge that samples ``gyro_rst_n`` high
                      (the release of ``core_rst_n`` too, if that comes later). The
                      FIFO's beats are dropped and the integrator restarts gyro time at
                      0 once. The pixel side goes on. Poses of frames that started
                      before the reset and were not yet formed take the held angles at
                      once, and a pose that waits for gyro data falls back after the
                      gyro timeout, also while the reset is held. Send a configuration
                      packet whose ``frame_start`` counts from the reset before the
                      next frame.
   Both               As ``core_rst_n``.
   =================  =====================================================================

After a core reset, start the gyro sender's time count again before the next
configuration packet, for example by asserting ``gyro_rst_n`` together with or
after ``core_rst_n``.

Each reset must be held low for at least 120 ns (6 ``gyro_clk`` cycles). A
transfer offered in the first cycle after ``tready`` rises again is taken.
The edge counts above take the release as sampled at the first edge after
it. A release within a flip-flop's setup and hold window of an edge can be
taken one edge later, so allow one more cycle of the clock that samples it.

The core reset reaches the gyro side through two flip-flops. A gyro beat
offered in the first four ``gyro_clk`` cycles after ``core_rst_n`` falls can
therefore be taken, and is then dropped with the FIFO's other beats.

Memory test
-----------

In memory test, the bench or tester drives the BIST ports as the macro's
datasheet describes, at ``core_clk``. A read of bank ``mbist_sel`` with
``mbist_b_men`` and ``mbist_b_ren`` high at edge ``k`` gives its data on
``mbist_dout`` after edge ``k + 2``. ``mbist_sel`` must be stable from edge
``k + 1`` to ``k + 2``.
