Run r03: first sign-off of timing and layout
============================================

The 43,499-cell netlist (commit 74fb2ad) was laid out on the first outline
and given to sign-off's timing and layout groups.

What was seen
-------------

Every layout check passed, static IR drop included, and setup passed in
every mode and corner with 0.81 ns to spare. Two items failed.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.021922 ns (at least 0), mbist_a_bm[3]
        to u_line_buffer.g_bank[3].u_sram.u_macro/A_BIST_BM[3]; 1 of 14486 endpoints
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_72_core_clk/X 9 (at most 8)
   figures: setup_slack_ns=0.81267 hold_slack_ns=-0.021922 power_mw=59.54

Diagnosis
---------

The clock tree step takes the 16 macro clock pins off ``core_clk`` and hangs
each on its nearest leaf buffer afterwards, so that the macros are clocked
with the registers. It took no account of the leaf's load, and one leaf
drove nine pins.

The macro's hold time at the fast corner is 0.32 ns. The flow repaired hold
with a 0.1 ns margin on estimated wires, and sign-off, on extracted wires,
saw the port path to bank 3 arrive 22 ps early.

Fix
---

* The clock tree step skips a leaf that already drives eight pins.
* The ECO stage repairs hold on extracted wires (run r04).
