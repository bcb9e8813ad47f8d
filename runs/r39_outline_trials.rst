Run r39: the layout in release 1.4's outline
=============================================

Run r38 brought the placed area to about 770,000 um2 on release 1.3's
outline. ``floorplan.py derive`` gives 3,096.96 x 1,935.36 um for that area
at 52% (n1) and 3,090.72 x 1,931.58 um for 765,000 um2 (n2). Against
release 1.3's outline the gap narrows from 332.2 to 290.0 um and the
channel from 577.5 to 559.0 um. Each trial below ran from the floorplan, 4
to 8 threads, about 4 minutes to the final stage.

The first n1 run stopped in the tree stage: its hold repair put
``hold13437`` (sg13g2_dlygate4sd3_1) in front of 5 loads, which the new
check of every delay cell refused. The stage now splits such loads over
copies of the delay cell; later runs made one such copy or none.

Global route
------------

.. table:: Trials in the new outline

   =====  ==================================================  ==============  ==========================================
   Trial  Change                                              Route, first    Edges over capacity (lower left, um)
                                                              and after
                                                              repairs
   =====  ==================================================  ==============  ==========================================
   n2     straps placed clear of slot and gap edges only      13 tracks       south mouth's east edge (1728, 1015 to
                                                                              1065), under a TopMetal1 strap at x 1731.9
   n1     straps also clear of the mouths' edges              1 track         east slot's south end (2376, 583)
   n2     the same                                            0, 1 track      south mouth's east edge (1728, 1051)
   p1     n1, mouth reach 60 um, slot ends 30 um              2 tracks        new mouth edge (1749.6, 1022 and 1037)
   p2     n1, mouth reach 60 um                               0, 0            clean
   p3     n1, slot ends 30 um                                 1 track         east slot's south end (2383, 583)
   p4     p2, lanes of two gcell rows                         1 track         slot end; north mouth (1432.8, 1598.4)
   p5     p2, lanes of three gcell rows                       1 track         inside the gap at a strap (1656, 907)
   p6     p5, no rows in the south gap                        0, 0            clean
   =====  ==================================================  ==============  ==========================================

``make route-margin`` on p2 ended 3 tracks over with every cut 5% deeper,
at the mouth's east edge and the north mouth, and 2 at 3%. On p6 it passed
at 5% and ended 2 tracks over at 8% (the gap's east edge at the mouth,
1684.8, 986.4, and the mouth's east edge, 1749.6, 1044.0).

The cause is the narrower gap: the wires that climb it and turn at its
mouth are as many as before, with 42 um less room. The south gap's rows
held the test ports' buffers, and the rails' via stacks under each
TopMetal1 strap in the gap took tracks from the buses (p5). Without rows
the ports' buffers stand in the south band, and the buses climb the gap on
wires alone.

SRAM read at 120 MHz
--------------------

Trial p6 ran to the end: setup 0.0725 ns at 120 MHz, on bank 3's read into
its capture registers, against 0.169 ns in release 1.3 (run r36).

.. code-block:: text

      1.830 ^ u_line_buffer.g_bank[3].u_sram.u_macro/B_CLK
      9.652 ^ u_line_buffer.g_bank[3].capture[13]$_DFF_P_/D
     10.291 ^ u_line_buffer.g_bank[3].capture[13]$_DFF_P_/CLK   (1.958 after the edge)
      0.072   slack (MET)

The tree stage had set bank 3's read clock 0.377 ns before the registers'
mean and its capture leaf's earliest register at 2.336 ns, 0.14 ns past
the mean, on placement estimates. Extracted, the read clock led by 0.283 ns
and the capture registers came 0.04 ns past the mean: the 250 um clusters'
longer leaf wires moved each bank by up to 0.1 ns. Three ways were tried:

.. table:: SRAM read fixes

   =====  ==================================================  ============  =========  ==============
   Trial  Change from p6                                      Area (um2)    Setup 120  Route margin
                                                                            MHz (ns)   5% / 8%
   =====  ==================================================  ============  =========  ==============
   p6     none                                                773,597       0.0725     pass / 2
   p7     clusters of 150 um                                  785,962       0.1614     pass / pass
   p8     sizes trimmed on the global route's estimates       stopped       not run    not run
   p9     sizes trimmed on extracted wires in the ECO stage   773,582       0.1744     pass / 2
   =====  ==================================================  ============  =========  ==============

Trial p7's tree took 5,500 um2 more, and its global route's repairs 12,900
um2 more. Trial p8 stopped: the global route's estimates put the mean at
2.286 ns, against 2.033 ns extracted, and three banks' leads fell outside
0.32 to 0.42 ns. Trial p9 keeps the taps and changes sizes alone
(``eco/00_clock_trim.tcl``): every capture buffer came within 0.05 ns of
the mean plus 0.15 ns, and bank 3's read clock, whose delay cell was the
fastest of its list already, kept its 0.283 ns lead with its capture 0.412
ns after it. The stage's rule accepts a lead of up to 0.48 ns and needs
0.36 ns from read clock to capture.

p9's other figures: setup 1.841 ns (func), 2.150 ns (shift), 0.554 ns
(mbist, port A's bus into bank 6); hold 0.084 ns; 773,582 um2 of standard
cells; the floorplan check passes on the placed and the final DEF. Commit
8c0c5a7 holds p9's settings.

Not checked here: sign-off, power and IR, which run r40 takes up.
