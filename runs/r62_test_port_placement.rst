Run r62: the gyro lag change laid out, with the test multiplexers above the south mouth
=======================================================================================

The gyro lag change (commits cadbcec and bcfdcb6) adds a 22-bit compare,
a flip-flop and a few gates to the integrator. Laid out with release 1.5's
flow, its netlist stopped at the global route, and this run found the
layout changes that carry it through. It also took the third attempt at
the slew of the memory-test port nets (``signoff/pending``,
``mbist_port_slew``), which aims at the same place. Sign-off of the result
is run r63.

Global route
------------

.. code-block:: text

   global route: overflow 3 tracks          (before the repairs, commit cadbcec)
   global route: overflow 4 tracks          (after them, first route let through)
   violation type: Vertical congestion
       comment: capacity:10 usage:11 congestion:1
       bbox = (712.8000, 583.2000) - (720.0000, 590.4000) on Layer -

The edges over capacity lay at the south ends of the slot between banks 1
and 3 and of the south gap (y 583 to 590 um), and in the channel just
above the south strip's pin edge. Release 1.5's netlist had none, with
none at every cut 5% deeper, so the slots had been full and the new
netlist's placement tipped them. Letting the first route through to the
repairs left 4 tracks over after them.

Port A's test multiplexers (``a22oi_1`` and ``inv_1`` for data and address,
``or2_2`` for the mask) and port B's test gates (``and2_1``) stood in the
south band beside their ports, and their outputs reach pins on all eight
macros, which face the channel, so each climbed the south gap or a slot.
On release 1.5's layout 229 of port A's slow nets ran within the channel,
124 from the south band into it and 44 within the band.

.. list-table:: Changes tried
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - the 146 multiplexers and gates in a region over the whole channel
       (release 1.5's RTL)
     - the placer keeps every other cell out of a region, so the channel's
       logic left for the south band; the tree stage stopped on two read
       clocks
   * - the same cells in a region ten rows high across the gap's width at
       the south mouth's north end (release 1.5's RTL)
     - global route 0 tracks over, no port-path net through a slot; on the
       global route's estimates 484 port-path nets over 0.35 ns (525
       before), worst 1.30 ns (1.63 ns)
   * - and the port-path nets repaired to 0.30 ns at placement and global
       route, every other net held (release 1.5's RTL)
     - 1,202 and 666 buffers; routed, 52 of 3,164 nets over, worst
       0.513 ns; the ECO stage stopped on three read clocks leading the
       mean by 0.50 to 0.57 ns
   * - that repair at the global route alone, to 0.22 ns
     - 1,623 buffers, global route 3 tracks over at the south mouth's east
       edge
   * - placement density 0.40 against 0.41, no region (commit cadbcec)
     - the tree stage stopped: two read clocks outside 0.32 to 0.42 ns
   * - the small region alone (commit cadbcec)
     - global route 0 tracks over before and after the repairs; the ECO
       stage stopped: bank 5's read clock led the mean by 0.622 ns
   * - no region (commit bcfdcb6)
     - global route 2 tracks over
   * - the small region and a delay cell in every read clock (bcfdcb6)
     - final stage reached, figures below

The read clock failure: the tree stage hung bank 5's read clock 712 um from
its tap through an ``sg13g2_buf_8`` and no delay cell, at 1.314 ns on the
placement estimate. Routed, it arrived at 1.046 ns, and the ECO stage's
trim, which resizes the driver and the delay cell but adds none, could not
bring it back. The tree stage now puts a delay cell (``sg13g2_buf_1`` at
least) into every read clock (commit faca9ab), and the trim then left
every bank's lead between 0.364 and 0.410 ns.

Results
-------

.. table:: Release 1.5 (run r55's layout) against this run's layout, flow figures

   =========================================  ===============  ===============
   Figure                                     Release 1.5      This run
   =========================================  ===============  ===============
   Final DEF (sha256)                         a285716d         da72d7dd
   Global route overflow, and at 5% deeper    0, 0             0, 0
   Setup at the slow corner, func             1.926 ns         1.897 ns
   Setup at 120 MHz                           0.259 ns         0.230 ns
   Setup, shift (25 MHz)                      3.875 ns         3.434 ns
   Setup, memory test                         0.934 ns         1.210 ns
   Hold at the fast corner                    0.032 ns         0.071 ns
   Placed standard cells                      777,476 um2      778,951 um2
   Hold cells                                 51               215
   Register skew, slow corner                 0.267 ns         0.214 ns
   Memory-test port nets over 0.35 ns         561 of 2,087     518 of 2,171
   Worst memory-test port net slew            1.582 ns         1.164 ns
   =========================================  ===============  ===============

Release 1.5's setup and hold figures here are its table timed on the open
extractor's parasitics (run r61), and its port slew figures are the
check's on the layout tool's scaled parasitics, since the check was
written before the table's extraction changed; this run's are on the open
extractor's. The port slew aim is not met: the multiplexers above the
mouth empty the slots, but the broadcast from them to eight macros still
runs on ``inv_1`` and ``buf_1`` repair buffers over up to 1,100 um of
channel. The hold cells grew from 51 to 215, every one at the top level,
where the port nets' buffers stand; 106 came at the global route and 94
in the ECO stage. A repair of those nets alone reached 52 nets over on release
1.5's RTL and then broke the read clocks or the route, so it was left out.

Not run here: sign-off (run r63), the equivalence of this netlist, and
the hand-off views.
