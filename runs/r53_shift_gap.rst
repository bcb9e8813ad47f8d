Run r53: the final stage's shift slack against sign-off's
==========================================================

The final stage's slack table of release 1.4.1 (run r49) gives 2.2259 ns of
setup in scan shift at the slow corner, where sign-off gives 2.3203 ns, so
the flow reads 94 ps short. The old comparison (``make
slack-against-signoff``) judged only each grade's worst setup and hold
figure, and the worst setup paths are memory test's and the SRAM read's, so
it never saw the gap. This run traced the gap on r49's own outputs and
changed the comparison to judge every mode at both corners. No layout was
built and sign-off was not run.

The trace read r49's final layout (``10_eco.odb``, DEF sha256 bfdb2382, the
same DEF as sign-off's copy), its scaled SPEF files and slack table, and
sign-off's timing reports, effective SDC and extraction at both grades. The
flow's path was reported in a session of the layout tool that loads the
corner as ``flow/load_corner.tcl`` does. The same loading was then run in
OpenROAD, whose timer (OpenSTA) sign-off runs, on sign-off's copy of the
database, once with the flow's parasitics and once with sign-off's.

Cause
-----

The worst shift path is the same in both: ``scan_en`` to ``scan_out[9]``,
launched against ``core_clk`` and captured against ``gyro_clk`` with 16 ns
budgets on both ports. The data arrival agrees within 1 ps (22.4380 against
22.4389 ns), and so do the uncertainty (0.3 ns), the derates (0.95 and
1.05), the constraints (``constraints/shift.sdc``, unchanged since r49's
commit) and the launch side. The capture side differs by 95 ps.

Both port budgets count from a register near the mean clock arrival
(``-reference_pin``). At an output port the two timers read that register's
clock at different ends of its on-chip variation. The layout tool takes its
early arrival for setup, as for the capture clock of a register. OpenSTA
takes the late arrival, because it looks up the reference pin's clock at the
data path's own analysis point. Sign-off's report of r49, from
``build/signoff/rsc_top/timing/shift/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: scan_out[9] (output port clocked by gyro_clk)
                       0.0530    0.0018    2.4920 ^ spare_g57_flop/CLK (sg13g2_sdfrbpq_1)
                                16.0000   18.4920 ^ input external delay
                                          22.4389   data arrival time
                       0.0483    0.0021   41.0592 ^ u_gyro_fifo.storage[129]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   40.7592   clock uncertainty
                               -16.0000   24.7592   output external delay
                                           2.3203   slack (MET)

The final stage's session on the same layout:

.. code-block:: text

                       0.0498    0.0026    2.4983 ^ u_config_decoder.pending_width[0]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                16.0000   18.4983 ^ input external delay
                                          22.4380   data arrival time
                       0.0371    0.0008   40.9639 ^ u_gyro_fifo.storage[51]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   40.6639   clock uncertainty
                               -16.0000   24.6639   output external delay
                                           2.2259   slack (MET)

The flow's reference register ``storage[51]`` has its clock at 0.9639 ns
early and 1.0654 ns late, and sign-off's ``storage[129]`` at 0.9583 and
1.0592 ns. The two registers sit within 2 ps of each other at the mean, so
the choice between them costs nothing. The gap is the early-to-late spread
of the reference register's clock, 0.10 ns at the slow corner and 0.045 ns
at the fast one. Hold is mirrored, with the layout tool on the late arrival
and OpenSTA on the early one (1.5992 against 1.6586 ns to ``scan_out[9]``),
but no mode's worst hold path ends at a port. The worst setup paths of func,
func_120 and mbist end at a register or a macro pin, so at most an input's
budget counts from a reference pin there, and both timers read that one
late. Those modes agree within 15 ps.

.. table:: Shift setup slack of r49's layout to ``scan_out[9]`` by timer and parasitics (ns)

   =========================  =====================  ==========  ==========
   Timer                      Parasitics             Slow        Fast
   =========================  =====================  ==========  ==========
   layout tool (final stage)  flow's scaled SPEF     2.2259      5.4814
   layout tool                sign-off's extraction  2.2200      not run
   OpenROAD                   flow's scaled SPEF     2.3270      5.5259
   OpenROAD                   sign-off's extraction  2.3203      5.5227
   sign-off, run r49                                 2.3203      5.5227
   =========================  =====================  ==========  ==========

Changing the timer moves the figure by 101 ps at the slow corner and 44 ps
at the fast one, and changing the parasitics by 6 to 7 ps and 3 ps. OpenROAD
on sign-off's extraction gives sign-off's figures to the last digit.

Fix
---

The gap lies in the timers' reading of a reference pin, which the final
stage's script cannot change. It loads the same libraries, layout and
constraints in the same order as sign-off, with its own parasitics, and
reading the parasitics a second time after the constraints, as sign-off
does, left the shift figures as they were. ``flow/final_slack.tcl`` is
therefore unchanged. The flow is pessimistic on every output path whose
budget has a reference pin, by that register's clock spread.

The comparison now checks setup and hold of every mode at both corners
against the figure of the same mode and corner in each sign-off run, within
50 ps each, and prints one row for each. A figure that is missing, given
twice or not a number fails its row. ``make slack-against-signoff-faults``
runs the cases in ``tests/cases/slack_against_signoff``: a table of r49's
sign-off figures, rounded as the final stage writes them, passes, and a copy
with shift setup at the slow corner moved by 60 ps, a report without one
figure and a report with one unreadable figure each fail. The target ended
with every case refused.

.. table:: The comparison on r49's table and sign-off reports

   ===========================  ==================================  ====================================
   Comparison                   100 MHz report                      120 MHz report
   ===========================  ==================================  ====================================
   before, worst figures        setup -15 ps, hold 0, PASS          setup +8 ps, hold 0, PASS
   after, by mode and corner    11 of 12 within 50 ps, FAIL         11 of 12 within 50 ps, FAIL
   ===========================  ==================================  ====================================

.. table:: Flow minus sign-off on r49, by mode and corner (ns)

   ========  ======  ==========  ==========  ==========  ==========  ==========  ==========
   Mode      Corner  Setup flow  Sign-off    Difference  Hold flow   Sign-off    Difference
   ========  ======  ==========  ==========  ==========  ==========  ==========  ==========
   func      slow    1.8480      1.8405      +0.0075     0.2947      0.2933      +0.0014
   func      fast    3.3906      3.3935      -0.0029     0.0872      0.0872      -0.0000
   func_120  slow    0.1810      0.1735      +0.0075     0.2947      0.2933      +0.0014
   func_120  fast    1.7236      1.7265      -0.0029     0.0872      0.0872      -0.0000
   shift     slow    2.2259      2.3203      -0.0944     0.2947      0.2933      +0.0014
   shift     fast    5.4814      5.5227      -0.0413     0.0872      0.0872      -0.0000
   mbist     slow    0.5990      0.6139      -0.0149     0.2947      0.2933      +0.0014
   mbist     fast    3.2146      3.2205      -0.0059     0.0872      0.0872      -0.0000
   ========  ======  ==========  ==========  ==========  ==========  ==========  ==========

The figures come from ``make slack-against-signoff`` with ``FINAL_SLACK``,
``SIGNOFF_REPORT`` and ``SIGNOFF_120_REPORT`` set to r49's table and
reports. Shift and memory test are compared against both sign-off runs,
whose figures for them are equal. The target therefore fails on r49's data,
at shift setup on the slow corner, with the flow 94 ps short.

Not checked
-----------

The layout tool's timer was seen only through its reports, so the rule for a
reference pin is inferred from the arrivals that it used. The other output
ports, whose budgets all count from a reference pin, carry the same
pessimism in the flow, but their paths were not measured one by one. The
layout tool was not run at the fast corner on sign-off's extraction, and the
typical corner, which sign-off also reports, is not in the final stage's
table. The 3 to 7 ps from the parasitics (the flow's extraction against
sign-off's own, both scaled by 1.12 at the slow corner) was not traced. The
final stage itself was not rerun, and no sign-off ran on this change.
