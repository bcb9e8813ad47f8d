Run r48: the route margin of release 1.4, and the dense tiles spread
====================================================================

Release 1.4's layout ends 1 track over capacity with every capacity cut 5%
deeper (runs r46 and r47), on one Metal2 edge of the gcell at 1958.4,
1123.2 um. Its eight nets are the resampler's and the top level's. This run
tried the causes of that edge on the working tree of commit 8323fa0, in a
build of its own with the stages of run r46 as its start, so that each trial
redid the stages from the one that it changed. Each trial ran to the global
route and the route margin (about 50 s with ``THREADS=4``), and the two
that passed ran on to the final stage.

Cause
-----

The global route cuts every row by the pins of the tile at the 90th
percentile of 72 um tiles (`the specification <../doc/plan.rst>`_,
"Routing"), and leaves the router to lead the wires of the denser tiles
round them. The edge stands in tile (27, 15), x 1944 to 2016 um and y 1080
to 1152 um, which holds 746 signal pins, 20th of 576 tiles. Its neighbour
(26, 15) is the die's densest at 934 pins: 507 of the resampler's, 350 of
the line buffer's and 73 of the top level's. The twenty densest tiles hold
the solver's, the mapper's, the integrator's, the pose file's and the
resampler's cells, so that no one unit makes them.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - What changed
     - Result
   * - A
     - the placement stage sets the global route's cuts first and places
       with the placer's swelling for routes, aimed at 95% of capacity
     - the placer's estimate put its top 1% of routes at 0.907 of the aim,
       so it swelled nothing; the placement's wire length came out as r46's
       (3,364,307.63 um) and the margin failed on the same edge
   * - B
     - at the end of the placement stage, every movable cell of the 57
       tiles over 6.1 pins a gcell (11,489 cells) gets one free site on
       either side, and is legalized
     - densest tile 9.3 to 9.2 pins a gcell; the margin's one edge over
       capacity moved to the pose file's cells at 1051.2, 1116.0 um
   * - C
     - as B, with two sites
     - the margin passes at 5%, 8% and 10%; placed cells 781,067 um2
       (+5,549 um2 over r46: the global route's repair added 1,124 buffers
       against 341, and the clock tree 2,224 um2); the flow's hold fell to
       0.043 ns
   * - D
     - as C, before the placement's port buffers and repairs in place of
       after them, so that the repairs time and buffer the spread cells
     - the margin passes at 5% and 8%, and ends 1 track over at 10%; placed
       cells 774,879 um2 (-639 um2 against r46)
   * - E
     - as D, with one site
     - the margin passes at 5% and 8%; placed cells 780,036 um2; the flow's
       hold 0.035 ns and setup at 120 MHz 0.160 ns (D: 0.087 and 0.181 ns)

The flow now does as D does: E meets the margin too, but with less hold,
less setup at 120 MHz and 5,157 um2 more cells. E ran after D, on a copy of
D's build. In D the placement pads 10,805 cells of
56 tiles over 6.1 pins a gcell, and the densest tile falls from 12.0 to 8.9
pins a gcell. The 10% edge stands at 1432.8, 1598.4 um, in the north gap's
rows, among the pose file's and the gyro clock's nets.

Trial D's layout
----------------

The flow's global route has no overflow before or after its repairs, the
detailed route and the ECO stage end with 0 DRC markers and 0 antenna
violations, and every delay cell drives four loads or fewer. The final DEF
is sha256 bfdb2382. Standard-cell area by kind against r46, um2:

.. code-block:: text

   Kind            r46      r48 D
   hold cells      5,430    4,344
   clock tree     24,894   25,913
   repair buffers 52,318   49,163
   logic         279,485  282,041
   all           775,518  774,879

The final stage's slack, slow corner for setup and fast for hold, against
r46's, ns:

.. code-block:: text

   Mode      r46 setup  r48 D setup  r46 hold  r48 D hold
   func      1.8285     1.8480       0.0890    0.0872
   func_120  0.1615     0.1810       0.0890    0.0872
   shift     1.8304     2.2259       0.0890    0.0872
   mbist     0.7186     0.5990       0.0890    0.0872

The tree builder gave D a deeper ``core_clk`` tree than r46's: 12 to 15
levels against 10 to 12, latency 2.450 to 2.547 ns against 1.974 to
2.115 ns by its own estimate, with the tree's own skew 96.9 ps against
141.2 ps. For r46's placement it reported that the tree was deep and joined
far cells in twos to fours; for D's it did not, and the script sets nothing
that chooses between the two. E's tree took the joins again (12 levels,
1.965 to 2.160 ns). The registers' mean arrival at the slow corner is
2.403 ns in D against 2.016 ns in r46 (``make clock-report``), and the
SRAM read clocks keep their lead of 0.345 to 0.412 ns on that mean.

Memory test's worst path falls by 0.12 ns. It runs from ``mbist_a_bm[25]``
into bank 2's ``A_BM[25]`` across the channel: the port's buffer became a
delay cell for hold (0.886 ns), and the repairs' chain of small inverters
behind it drives 0.22 pF with up to 0.70 ns of slew.

Sign-off's slack and electrical checks alone (``signoff run --only
slack,electrical``, each configuration with its own ``--out``) passed on
trial D's layout in both configurations: setup 0.614 ns at 100 MHz (memory
test) and 0.173 ns at 120 MHz (the SRAM read, 0.164 ns in r46), hold
0.087 ns, slew, load and fanout 28 of 28. ``make slack-against-signoff``
on those reports passed: the flow's worst setup is 15 ps under sign-off's
at 100 MHz and 8 ps over at 120 MHz, and hold is equal. The other checks of
sign-off did not run here; run r49 runs them all from a clean clone.
