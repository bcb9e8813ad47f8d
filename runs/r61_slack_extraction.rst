Run r61: the final table's 60 ps under sign-off, traced to the extraction
=========================================================================

Release 1.5's final slack table read setup at the slow corner 60 ps under
sign-off's in func, func_120 and shift (1.8666 against 1.9264 ns, 0.1996
against 0.2594 ns, 3.8146 against 3.8750 ns), while every other mode and
corner agreed within 31 ps. This run rebuilt release 1.5 in a build of its
own (final DEF sha256 a285716d, the slack table equal to run r55's to the
last digit), ran sign-off's timing checks at both grades into a folder of
its own, and compared the worst path of each mode element by element.

Cause
-----

Sign-off reads the same DEF in OpenROAD, keeps the technology LEF's cut
resistances, extracts with the same rules file and scales capacitance by
1.12 and 0.88 with resistance unscaled, as ``scripts/scale_spef.py`` does.
The netlist, the SDC, the libraries, the uncertainty, the derates and the
CRPR all agree. The flow's table read the layout tool's own extraction,
which gives 659.8 pF in all against 652.9 pF, about 4% more capacitance on
the median signal net and about 6% more on the clock nets. Timed on
sign-off's own SPEF files, the unchanged table script matched sign-off
within 0.5 ps in all eight rows.

On func's worst path (``blend_y[1]`` to ``product_y[24]``) the flow's data
path was 55.4 ps longer, 1 to 6 ps on almost every stage, its capture
clock 15.7 ps earlier and its launch clock 11.2 ps earlier, with 3.5 ps of
CRPR and -0.5 ps of library setup:

.. code-block:: text

                                  flow      sign-off
   blend_y[1]/CLK arrival        1.6982     1.7094
   product_y[24]/D arrival       8.9540     8.9098
   product_y[24]/CLK arrival    11.4302    11.4459
   CRPR                          0.0263     0.0228
   slack                         1.8694     1.9264

The five trunk nets account for 5 ps of it (the flow with sign-off's trunk
reads 1.8717 ns, sign-off with the flow's 1.9213 ns). Shift's worst path,
``scan_en`` to ``scan_out[2]``, counts both port budgets from the same
reference register, so its clock cancels and the whole 60.2 ps lies in the
data path, 1 to 7 ps on each of 15 stages.

Fix
---

The final stage extracts its DEF again with OpenROAD's extractor
(``flow/final_extract.tcl``), scales it to each RC corner and times the
table on those files (commit 6039c65). The new extraction was
byte-identical to sign-off's nominal SPEF but for the date, and took 27 s.

.. table:: make slack-against-signoff on release 1.5's layout

   ======================  ====================  ==========  ========
   Mode, corner, check     Flow before           Flow after  Sign-off
   ======================  ====================  ==========  ========
   func slow setup         1.8666 (-59.8 ps)     1.9264      1.9264
   func_120 slow setup     0.1996 (-59.8 ps)     0.2594      0.2594
   shift slow setup        3.8146 (-60.4 ps)     3.8750      3.8750
   mbist slow setup        0.9640 (+30.9 ps)     0.9337      0.9331
   func fast hold          0.0597 (+27.1 ps)     0.0324      0.0326
   Comparisons failed      4 of 24               0 of 24
   ======================  ====================  ==========  ========

After the change every comparison agrees within 0.6 ps.

Left as it was: the ECO stage's repairs, its hold margin, ``make
clock-report``, ``make timing-report`` and the hand-off SPEF still use the
layout tool's extraction, which read the fast corner's hold 27 ps over
sign-off's. Sign-off's extraction charges the 0.8 um trunk wires the
resistance of a minimum-width wire (a 1,019 um Metal5 piece at 448.7 ohm),
so its root net reads 1,247 ohm and 0.176 pF against the layout tool's
659 ohm and 0.281 pF. That is 5 ps of this path, but it may bias sign-off's
clock latency and skew figures. Not run here: ``make views`` and the
checks of sign-off outside timing.
