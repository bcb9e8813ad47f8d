Run r43: sign-off of release 1.4, stopped on the clock slew
============================================================

A clean clone of commit adedc64 with an empty ``build/`` ran ``make signoff
THREADS=4 SIGNOFF_ARGS="--record -j 8"``. The layout ended with setup
0.190 ns at 120 MHz and hold 0.092 ns in the flow, the model check passed
(496 figures within 11.5 ps), and the final DEF has sha256 32ecfcc9.
Sign-off at 100 MHz passed every check that it ran but one:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 314 s
         fail slew/func/typ_1p20V_25C: 188.87 ps (at most 150), u_line_buffer.g_bank[6].capture[16]$_DFF_P_/CLK; 7 of 6124 pins over
         fail slew/shift/typ_1p20V_25C: 188.87 ps (at most 150), ...
         fail slew/mbist/typ_1p20V_25C: 188.87 ps (at most 150), ...

The run was stopped after its ``gatesim`` check, since the fix changes the
layout. Up to then design, size, structure, placement, antenna, crossings,
grid, equiv, bench, macros, parasitics, electrical, slack, corners,
coverage, constrained, exceptions, sdc, power, rtl, routing, ir, lvs and
gatesim had passed.

Diagnosis
---------

The ECO stage's clock trim (``eco/00_clock_trim.tcl``, run r39) chose each
capture buffer's size by arrival alone. It took ``sg13g2_buf_1`` for 25 of
the 45 capture buffers, some of them driving 8 registers along a bank's
pin edge; bank 6's ``capture[16]`` then read 315 ps of slew at the slow
corner on sign-off's scaled wires and 189 ps at the typical corner, where
sign-off bounds clock pins to 150 ps. The tree stage's own choices, on
placement estimates, had not gone that far.

Fix
---

The trim takes a size only if the slew at its pins stays within 0.22 ns at
the slow corner on the stage's nominal extraction (about 130 ps at the
typical corner by r43's ratio of 1.67), takes the sharpest size where none
does, and fails the stage on a trimmed cell over the limit (commit
15df7b1). On the same layout the slowest trimmed pin then reads 0.197 ns,
the flow's final slack is unchanged (0.190 ns at 120 MHz, 0.092 ns hold),
and ``signoff run --only clocks`` passes 24 of 24 items.

The eco trial ran on r43's layout as well (``make eco-trial``, 1 min 57 s):
four spares 22.8 to 89.7 um from their ideal places, the metal-only route
with no overflow, the patched netlist proved equivalent, and every path
through the touched nets meeting setup and hold in every mode at both
grades (1.454 ns of setup at 120 MHz, 0.172 ns of hold).
