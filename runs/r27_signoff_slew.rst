Run r27: first sign-off of release 1.2, stopped on a slew miss
==============================================================

From a clean clone of commit 6dd3448 with an empty ``build/``, ``make
signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"`` rebuilt every stage and
ran sign-off. Twenty checks passed before the run was stopped, 29 minutes
in, while DRC ran. One had failed:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 128 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer449/A 2.584 ns (at most 2.507), rebuffer459/A 2.584 ns (at most 2.507)
   PASS  slack        45 of 45 items passed, 130 s
   PASS  lvs          10 of 10 items passed, 620 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 805 s

The seven pins are loads of one net, ``net486``, driven by an
``sg13g2_inv_1`` of an inverter tree that placement's repair built from a
tie-high cell to many reset pins. The net runs 500 um through the slot
between SRAM banks 1 and 3, with 0.36 pF and 1.9 kOhm in sign-off's
extraction, over the inverter's 0.3 pF limit. The ECO stage's load repair
had passed it: it read the timer's limit report, which leaves out nets that
a tie cell holds. Commit c2bb327 reads the extracted capacitance of every
driven net instead, and judges the loads again after the ECO's own route,
whose hold cells can lengthen other nets. The inverter became
``sg13g2_inv_2``, and sign-off's electrical and slack groups passed on the
new layout (setup 0.243 ns, hold 0.138 ns).

Not run in r27: mutants, DRC, goals, faults and record, and the project's
scripts. Run r28 is the whole sign-off of commit c2bb327.
