Run r06: first whole sign-off
=============================

The layout of commit affe18b (outline frozen, hold ECO, clock leaves within
fanout 8) went through every check of ``signoff run signoff/rsc_top.toml``
in 45 minutes on 10 cores, of which DRC with the kit's extra rules took
2,722 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2722 s
   PASS  lvs          10 of 10 items passed, 813 s
   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 385 of 22588 compare points rest on 20000 random cycles
   FAIL  crossings    9 of 10 items passed
         fail other/core_rst_n: core_rst_n, gyro_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer10908/X 306 fF (at most 300)
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=1.1081 hold_slack_ns=0.030221 power_mw=59.44 cell_area_um2=8.4072e+05

Every other check passed: bench, coverage, mutants, equivalence, structure,
placement, grid, antennas, routing, slack in all three modes at the slow,
typical and fast corners, clocks, constraints, power and static IR drop.

Diagnosis and fixes
-------------------

* The crossing entry for the reset pins in shift mode matched nothing,
  because sign-off does not search shift mode, which only shifts the chains.
  The entry is removed.
* The 306 fF net is a repair buffer's output in the channel. Sign-off reads
  the slow corner with 1.12 times the extracted capacitance, and the flow
  repaired loads on its own estimates. Run r07 fixes it in the ECO stage.
* ``record`` fails until a run writes ``runs/signoff.csv`` with ``--record``.
