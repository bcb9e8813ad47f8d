Run r34: the layout at 120 MHz, tried at global route
=====================================================

Release 1.3 closes one layout at 8.333 ns and signs it off at both grades.
The trials below each ran the flow from the floorplan to the global route,
with 4 threads, in 20 to 60 s, and the last ones to the final stage. None
reached sign-off; runs r36 and r37 sign off the layout that they settled.
Slacks are the flow's own, from extraction where a trial reached the final
stage and from estimates otherwise.

First layout at 8.333 ns
------------------------

With synthesis and the flow at 8.333 ns and nothing else changed, placement
read -9.2 ns: the flow's constraints leave ``scan_en`` free with a delay on
both clocks, and at 8.333 and 20 ns the nearest edges of ``core_clk`` and
``gyro_clk`` lie 4 ps apart, so its path into ``scan_out[9]`` could not be
met and the repair gave up. The flow now runs ``gyro_clk`` at twice the
core period, and leaves the core side of that path to shift mode. Timed at
8.333 ns, release 1.2's layout showed the classes of the plan (-0.84 ns in
the solver's reciprocal, -0.58 ns on the SRAM read, -1.41 ns from
``mbist_sel``).

Global route at the south mouth
-------------------------------

The first route then ended 1 to 4 tracks over, always at the west or east
end of the south mouth (x 1353.6 or 1771.2 um, y 1000 to 1050 um). The
nets across the west end's gcells were traced to their drivers and loads:

.. code-block:: text

   nets across x 1357 um, y 984 to 1160 um           574
     pins only in the channel, east and west of it   256
     from the south band, up the gap and back west   ~160
     test ports and their gates                       ~60
     ties of the netlist's tie-high tree               13

The netlist's two tie cells fed every constant pin (6,705 loads of the tie
high, 1,421 of the tie low) through 1,281 buffers that the repair had laid
across the die. Repair buffers on the buses to the south banks' pins lined
up in the first free rows above the capture bands, which are the rows where
the mouth's wires turn. The changes that each removed a cause:

.. table:: Global route of the trials

   ==========================================================  =======  =========  ===========
   Change (cumulative where not said otherwise)                 First    After      Wire length
                                                                route    repairs    (mm)
   ==========================================================  =======  =========  ===========
   gyro clock at twice core's, SRAM read clocks, hold 0.025     1        not run    5,654
   ties made near their pins, tie tree removed                  4        not run    5,372
   south mouth 90 um into the channel                           0        3          5,553
   capture rows beside the mouth kept, test ports timed at      2        not run    5,504
   10 ns in the flow
   south ends of the slots wires alone                          1        not run    5,490
   port A's shared bus (RTL)                                    4        not run    5,253
   south mouth 150 um into the channel                          0        1          5,331
   global route's setup repair at 0.25 ns (916 buffers to 40)   0        1          5,328
   lanes along the strip's pin edge beside the mouth            0        0          5,397
   capture registers at their data pins                         1        not run
   lane along the strip's south edge beside the gap's end       0        0
   mouth 60 um into the gap                                     0        0
   ==========================================================  =======  =========  ===========

Trials that did not help, and were dropped:

* routability-driven placement, alone and aiming at 0.95 of capacity:
  the same overflow, at the same edges;
* unit regions for the south band and the channel: the regions keep every
  other cell out of their area, so 526% of the rest landed in the south
  band, or the routes overflowed by 18 tracks at the north mouth;
* a start that put the solver, the mapper and the register file in the
  south band and the rest in the channel: timing met at the clock tree, but
  wire length grew from 5.4 to 7.3 m and the routes ended 6 to 13 tracks
  over;
* moving the resampler's cells out of the south band: 6.0 m of wire, 2 over;
* memory-test gates held at their ports: 6 tracks over at the mouth's end;
* a synthesis uncertainty of 0.6 ns for the whole design: no gain on the
  reciprocal, and a route 4 tracks over.

Route margin
------------

``make route-margin`` routes the global-route stage's database again with
every capacity cut 5% deeper (``flow/route_margin.tcl``) and stops on any
edge over capacity. On the last layout it passes at 5% and at 8%, and at
10% the first edge over capacity lies at the gap's south end (x 1375.2,
y 568.8 um). Before the lanes, the same probe ended 2 tracks over at 2% and
6 at 5%, all at the mouth's ends. With the lanes but the mouth 30 um into
the gap, it ended 1 track over at 5% in the gap's last row (x 1677.6,
y 943.2 um), which made the mouth reach 60 um into the gap. The probe was
seen to fail at 10% on the final layout.

Margins of the repairs
----------------------

The global route's estimate against extraction, on release 1.2's layout
(func, slow corner, the 452 endpoints within 2 ns of failing):

.. code-block:: text

   extracted slack minus the global route's estimate
   min -0.736  p10 -0.130  median -0.020  p90 0.026  max 0.424 ns

The worst differences are paths that the ECO stage changed after the route.
The global route's setup repair now keeps 0.25 ns; at 0.8 ns it added 916
buffers on the 120 MHz layout. Placement and the clock tree keep 0.8 ns.
Hold repair keeps 0.025 ns, twice release 1.2's 12 ps between the flow and
sign-off; the ECO stage's hold repair then fixed 16 endpoints with 177
buffers, against 1,297 buffers at 0.10 ns in release 1.2. The ECO's hold
repair now keeps buffers of more than four loads out, since an earlier
stage's repair had made one of them a delay cell.

SRAM read clock and capture registers
-------------------------------------

The read clock's buffers first tapped the nearest tree net whose arrival
fitted, and the estimate of the wire to it missed by up to 0.2 ns; each
SRAM's read clock now hangs on an ancestor of its capture registers' leaf,
with a driver and delay cell picked from 24 settings. On estimates, the
leads came to 0.37 to 0.38 ns; on the routed layout to 0.37 to 0.43 ns
(slow corner). The capture registers stood up to 409 um from their pins in
release 1.2 (median 65 um); they are now placed at their pins (median
24 um, at most 72 um). With the capture registers at the mean, the SRAM read
kept 0.05 ns at 8.333 ns, which sign-off confirmed on that layout (setup
0.057 ns, hold 0.072 ns, clocks, electrical, sdc, constrained and exceptions
passing). With the capture leaves 0.15 ns past the mean (DR-48), the
flow reads 0.17 ns.

.. table:: The last trial, final stage, flow's extraction

   ========  ==========  ==========  ========
   Mode      Setup slow  Hold fast   Grade
   ========  ==========  ==========  ========
   func      1.837 ns    0.061 ns    100 MHz
   func_120  0.170 ns    0.061 ns    120 MHz
   shift     3.079 ns    0.061 ns    25 MHz
   mbist     0.997 ns    0.061 ns    100 MHz
   ========  ==========  ==========  ========

Not run in r34: sign-off of the last trial, DRC, LVS, power and IR drop;
those are in run r36.
