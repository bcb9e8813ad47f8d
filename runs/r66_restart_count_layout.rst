Run r66: the gyro restart change laid out
=========================================

The gyro restart's clear of the wait count (commit fcc519d) adds one gate
to ``frame_control``. Run r66 started sign-off from a clean clone of
commit 7d2c029 with the locked files beside it (``make -k signoff
THREADS=4``). It stopped at the ECO stage, and this record follows the
cause and the trials on the same netlist that led to commit 1d91b2b.

Simulation
----------

Before the layout, the stream testbench ran the new case
``gyro_reset_late`` (``make stream-bench``) on release 1.6's RTL and on
the change, at both periods. The case resets the gyro after a lag fallback
and offers the new stream's first beat at 4,402 cycles after the release,
about 3,600 cycles after frame 1's first rows wait for it:

.. code-block:: text

   release 1.6:  stream bench: frame 1 done at cycle 50536, 160 x 37, 5633 of 5920 pixels differ from the model
                 stream-bench: gyro_reset_lag:gyro_reset_late at 10 ns failed in 1 s
   fcc519d:      stream bench: frame 1 done at cycle 52136, 160 x 37, 0 of 5920 pixels differ from the model
                 stream-bench: gyro_reset_lag:gyro_reset_late at 10 ns passed in 1 s

At 8.333 ns the counts are the same. On the change, frame 1 ends 1,600
cycles later, because its rows wait for the first beat instead of falling
back. The locked bench's twelve runs at both periods, the extra bench's
seven runs, the probes and the gate proof (with the change as a second
patch of its base) passed on the change as before.

ECO stage
---------

.. code-block:: text

   eco: 10 drivers over their limit at 1.18 times the extracted load or over 0.75 ns of slew (0)
   eco: u_pose_file.g_port\[0\].stored_read\[23\]$_DFF_P_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   eco: rebuffer3294 sg13g2_buf_1 to sg13g2_buf_2
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   Error: eco.tcl, 154 eco: 5 tracks over capacity, listed in build/rsc_top/layout/10_eco.congestion

The five edges lay in the 10 um slot between banks 1 and 3 (x 705.6 to
720.0 um, y 583 to 734 um). The nets through them run from the register
file's read flip-flops in the channel to the solver in the south band, and
from repair buffers in the channel to read flip-flops in the band. Their
routes were 2,060 to 2,380 um long, against 541 um between the pins of the
two-pin nets, because they went round the full slots. On the global route
stage's own estimates the ten drivers stood at 0.82 to 1.09 times their
0.3 pF limit. That stage repairs loads with a 20% margin and then routes
again in full, and that last route moved the nets. The ECO's resize moved
their pins, and its incremental route found no track left in the slot.
Release 1.6's layout has the same 35 wires in that slot, but its ECO
resized no driver.

Placement
---------

The netlist, with one gate more than release 1.6's, came out of global
placement quite differently. Its register file stood at the channel's west
end (x 260 to 865 um, 5th to 95th percentile), with 227 of its cells in
the south band, and 9,883 of the solver's 9,885 cells were in the band.
Release 1.6 had the file in the middle of the channel (x 1,284 to
2,233 um), as the floorplan places it, with no cell in the band.

.. table:: Placement and global route, release 1.6 against commit 7d2c029

   =============================================  ============  ============
   Figure                                         r64           r66
   =============================================  ============  ============
   Nets with pins both sides of the south strip   273           521
   Of these, the register file's                  14            262
   Global route wirelength                        4,723,144 um  5,163,310 um
   Die above 100% of what routing can fill        0.4%          1.1%
   Capacitance violations at the global route     1             147
   =============================================  ============  ============

Trials
------

Each trial ran on a copy of r66's build, so synthesis stayed the same.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result
   * - Metal2 and Metal4 cut by 0.15 in the slots between paired macros,
       to keep tracks free for the ECO
     - global route 561 tracks over, in the slots and at the south gap's
       east edge
   * - the same cut at 0.25
     - 172 tracks over
   * - the ECO's incremental route given the global route's layer cuts;
       and no cut at all, on the layout of the region 25 um clear (below)
     - 5 tracks over as before, with the same resources; 2 tracks over,
       against 1 with the router's own cuts
   * - a second load repair and full route after the last full route
     - 20 capacitance repairs and 70 buffers, then 2 tracks over
   * - the register file held in a region of 1,000 x 270 um in the
       channel's middle, against the north mouth
     - 372 crossing nets; 2 tracks over on the file's write clocks at the
       region's north edge
   * - the region 25 um clear of the north mouth
     - 393 crossing nets; global route clean; the ECO resized 3 drivers
       of nets through the same slot and ran 1 track over
   * - the region at 1,100 x 250 um
     - global route 1 track over
   * - the region 25 um clear, and the second load repair
     - complete: the ECO resized one driver and routed clean
   * - that, with the memory-test read capture flip-flops held with the
       test multiplexers
     - global route 1 track over at the east slot's south end

The region and the second load repair went into commit 1d91b2b. The flow's
final slack table of that trial, DEF 6a9420af:

.. code-block:: text

   final_slack:   func     setup   1.7562 ns (slow)  hold   0.0640 ns (fast)
   final_slack:   func_120 setup   0.0892 ns (slow)  hold   0.0640 ns (fast)
   final_slack:   shift    setup   3.5879 ns (slow)  hold   0.0640 ns (fast)
   final_slack:   mbist    setup   0.6545 ns (slow)  hold   0.0640 ns (fast)

Against release 1.6 (run r64: 1.897, 0.230, 3.433 and 1.210 ns, hold
0.071 ns) memory test lost 0.56 ns and the 120 MHz grade 0.14 ns. Memory
test's worst path now runs from ``mbist_sel`` up into the channel and
back down to the read capture flip-flops, which the placer put in the
south band (y 416 to 1,074 um, against 1,074 to 1,187 um in release 1.6).
The 120 MHz grade's worst path lies inside the solver's reciprocal, with
wires of 3 to 36 fF, so it is the placement of the solver's logic, not a
long wire.

Notes
-----

The slots between paired macros are full after the global route in every
placement seen, and the layout stands at the edge of their capacity: each
change above that moved the placement tipped one slot or the gap by one
or two tracks. A placement that crosses the south strip less often is the
lasting measure, and it was not found in this run. Every trial stopped at
the stage named, and none was signed off.
