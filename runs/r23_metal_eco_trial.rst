Run r23: the metal-only ECO stage on a trial edit list
======================================================

Release 1.1 goes into the routed layout of release 1.0.1 in the metal and
via layers alone, through the spare cells. This record covers the runs that
shaped ``make eco`` (``flow/eco.mk``). Each read the final DEF of release
1.0.1 (sha256 a16f2902) with ``THREADS=4``. The trial edit list
``tests/cases/eco_trial/edits.json`` changes no function. It moves six pins
on ``spare_g12_nand2``, ``spare_g24_nor2`` and ``spare_g24_inv``, which lie
about 300 um apart. The two gates take one base net each as an extra load,
and their outputs drive only spare cells.

Runs
----

The detailed router keeps sound wiring of other nets but may move it to
make way, so every net that the edits leave alone was held as special
wiring in all runs. The runs differ in what the touched nets keep and in
the layers that their new wiring may use.

.. table:: Route runs of r23

   ===  ====================================  =================================  ==============================
   Run  Change                                Result                             Decision
   ===  ====================================  =================================  ==============================
   a    touched nets' wiring removed, top     clean; new wiring 186 um on        keep new wiring lower
        layer Metal5                          Metal4 and 306 um on Metal5
   b    as a, top layer Metal3                clean; Metal2 189 um, Metal3       a base net with wire on Metal4
                                              331 um                             would lose it
   c    base net ``u_column_mapper._00277_``  the router keeps all 41 wiring     keep the wiring of touched nets
        (10.5 um on Metal4) as a load; nets   items of that net and adds 10;
        that only gain pins keep their        new wiring 193 um on Metal4 and
        wiring; top layer Metal5              284 um on Metal5
   d    as c, with Metal2 to Metal3 as the    new wiring on Metal2 and Metal3    set the range on the touched
        touched nets' layer range             only; the kept Metal4 stays        nets
   e    as d, and nets that lose pins keep    4 router markers at the stubs to   kept (commit 82c9012)
        their wiring too                      pins that left, mended in the
                                              next pass; ``spare_g12_low0``
                                              keeps 25 of its 28 items
   ===  ====================================  =================================  ==============================

Result
------

Run e gives the stage's report (``build/rsc_top_eco/layout/eco.rpt``)::

   Nets rerouted: 6 (every cell, pin and other net as in build/rsc_top/layout/10_eco.def)
   Layers with wiring added or removed: Metal1 Via1 Metal2 Via2 Metal3
   Layers held unchanged: Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
   Wire length before: Metal1 0.0 um Metal2 64.6 um Metal3 93.9 um Metal4 10.5 um
   Wire length after: Metal1 0.0 um Metal2 239.1 um Metal3 379.8 um Metal4 10.5 um

The global route of the touched nets ended with no overflow. The route
left no antenna violation, so the cure by metal bridges was not exercised.
The patched layout read back from the spliced DEF had 0 antenna
violations, 0 wiring faults and 0 rule markers, and its DEF differs from
the base's in the six touched nets alone. The global router counted the
held wiring as obstruction: its resources before adjustment were 25%
(Metal2) to 11% (Metal5) below those of the base's global route.

The whole of ``make eco`` took 46 s: about 6 s for the route session (the
detailed route 4.3 s), 1 s for the rule check, and the rest for the
comparison, the GDS, the extraction and six timing sessions. The route
gave the same DEF at 1, 4 and 8 threads.

A sign-off trial ran on a copy of ``signoff/rsc_top.toml`` that points at
the patched DEF and GDS and adds a ``[frozen]`` table with start
``build/rsc_top/layout/10_eco.def``, keep ``placement``, ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, and the
held layers of the report. The layout checks and the timing checks ran as
two sign-off runs side by side:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  frozen       15 of 15 items passed, 140 s
   PASS  routing      6 of 6 items passed, 336 s
   PASS  lvs          10 of 10 items passed, 1119 s
   PASS  drc          3 of 3 items passed, 2494 s
   PASS  electrical   28 of 28 items passed, 198 s
   PASS  slack        45 of 45 items passed, 198 s
   figures: period_ns=10 setup_slack_ns=1.0636 hold_slack_ns=0.10405

Setup and hold slack equal run r21's (1.064 and 0.104 ns). The stage's own
timing report on its extracted SPEFs gives the same worst paths as release
1.0.1 in every mode and corner, with the functional mode's fast-corner
setup slack 12 ps lower (3.278 against 3.290 ns).

Not checked
-----------

DRC ran with the kit's extra rules, since the trial run had no
``--release``, and did not check density, as for the base. The trial
changes no function, so equivalence, the RTL check and the gate-level bench
were not run on it. Neither a spare flip-flop nor a base cell's input was moved, and
no net was long enough to need an antenna cure. A rerun gives the same DEF
but not the same GDS bytes, since the GDS header holds the time of writing.
