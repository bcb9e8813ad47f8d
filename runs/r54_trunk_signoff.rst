Run r54: sign-off of the first designed trunk
=============================================

This run took commit 8775a75, the first designed ``core_clk`` trunk of run
r52, through ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"``
from a clean clone with the locked files beside it, to see early whether
the trunk's wide wires, gate copies and new tree cells pass every check of
sign-off. Its final DEF (647ede8d) is the same as r52's trial F, built with
eight threads.

Both configurations gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS rsc_top_120: 30 passed; not applicable: frozen, rebuilt, levels, record

.. table:: Sign-off figures, run r49 (release 1.4.1) against run r54

   ==============================  ===========  ===========  ===========  ===========
   Figure                          r49 100 MHz  r54 100 MHz  r49 120 MHz  r54 120 MHz
   ==============================  ===========  ===========  ===========  ===========
   Worst setup                     0.614 ns     0.588 ns     0.174 ns     0.204 ns
   Worst hold                      0.087 ns     0.040 ns     0.087 ns     0.040 ns
   Power on the workload           28.96 mW     33.12 mW     34.73 mW     39.72 mW
   Clock power                     not read     12.15 mW     not read     14.56 mW
   Clock skew (sign-off's figure)  0.330 ns     0.279 ns     0.330 ns     0.279 ns
   Static IR drop                  2.38 mV      2.96 mV      2.85 mV      3.55 mV
   Placed standard cells           774,879 um2  797,305 um2  the same     the same
   ==============================  ===========  ===========  ===========  ===========

The worst setup at 100 MHz is memory test's, at 120 MHz the SRAM read's
and the mapper's multiplier. The trunk passes DRC, LVS, antennas, the
electrical checks (28 of 28, the hubs' 0.291 ns input slew at the slow
corner among them) and the equivalence of the final netlist with its 121
gate copies. Power stays under both goals (33.6 and 40.3 mW), but the
power split of the 100 MHz run gives the clock tree 11.87 mW against
release 1.4.1's 7.95 mW, because the builder took ``sg13g2_buf_16`` for
689 of its 1,374 cells; run r55 found the cause and took the tree to
smaller cells. The layout was not released: run r55 replaced it.

Not read here: the project's scripts after sign-off, which ran on in the
background and were superseded by run r55's layout before their results
were needed.
