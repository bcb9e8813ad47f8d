Run r35: a functional metal-only ECO on a gated spare flip-flop
===============================================================

Since release 1.2 each spare flip-flop takes the clock through a spare clock
gate of its region (``spare_cg_NN``), whose enable is the domain's
synchronized reset. ``scripts/eco_patch.py`` took spare flip-flops on the
root clock alone and moved no clock pin, so it found no spare flip-flop on
the release 1.2 layout. The trial edit list of run r23 routes, but its spares
lie 1.5 and 1.7 mm from the nets that it taps and its timing misses by
0.892 ns.

Change
------

``eco_patch.py assign`` now follows a spare flip-flop's clock pin through
the tree's buffers to its spare gate, and takes the flip-flop if the gate
hangs on ``core_clk``. It ties the gate open by moving the gate's ``GATE``
pin to a new net that a free spare inverter drives, with the inverter's
input left on its group's tie-low net, since the groups hold tie-low cells
only. The flip-flop's ``RESET_B`` goes high the same way, and the
inverter nearest each pin is taken. The gate's other flip-flops then take
the clock too. That is harmless because their ``RESET_B`` stays tied low, so
they stay in reset, and the script stops if one of them is not held so.
The patch's cells go on the free spares nearest the nets that it taps, by
their places in the final DEF, as before. Two more changes came from the
trial. A base net that already drives eight loads takes no patch load, so
the patch rebuilds it from the logic behind it. A spare whose pin the router
cannot reach (DRT-0073) goes on a skip list, and the spares are chosen again.

``make eco-trial`` runs the whole trial from committed files:
``tests/cases/eco_trial_gated/rtl.patch`` on a copy of the sources,
synthesis of the copy with ``tools/synth.tcl``, the patch search against the
final netlist (``10_eco.v``, ``10_eco.def`` and ``04_scan_stitch.chains``
under ``build/rsc_top/layout/``), the random-state check of the edited
netlist, ``make eco`` with the written edit list, ``make
eco-compare-refuses``, the scan shift and two proofs. The trial change holds
every stall of the pipeline for at least two cycles through one new
register, ``u_pixel_output.stall_previous``. It is a trial and no change of
the design.

``make eco-timing`` now also times ``func_120``, the functional mode of the
120 MHz grade (``constraints/func_120.sdc``, ``core_clk`` at 8.333 ns), and
reports the paths through the touched nets in every mode and corner.
``scripts/eco_slack.py`` fails where one of them misses setup or hold.

Run
---

The run read release 1.2's routed layout of run r28 (final DEF d8dada77),
copied into ``build/rsc_top/layout/`` without its stage stamps, so it ran as
``make eco-trial THREADS=4`` with each copied file under ``-o`` and in
``KEEP_FILES``. It took 1 min 57 s.

.. code-block:: text

   eco_patch: 6807 compare points, 1 differ, 1 new registers
   eco_patch:   differs ('state', 'u_pixel_output.stall$_SDFF_PP0_')
   eco_patch: rewire 1 loads of u_pixel_output._222_ to the changed netlist's u_pixel_output._298_, 1 points
   eco-trial: spare_g48_flop has a pin that the router cannot reach, so another spare is taken
   eco_patch: spare_g72_flop takes the clock through spare_cg_06, tied open by spare_g45_inv; its other
              6 flip-flops take the clock too and stay in reset
   eco_patch: spare_g72_flop joins chain 8 between u_pixel_output.fifo_first[6]$_DFFE_PP_ and
              u_line_buffer.g_bank[7].capture[31]$_DFF_P_
   eco_patch: 6807 compare points, 0 differ over 65536 random states

The patch maps to one flip-flop, two inverters, an XOR2, an A21OI and a
NAND2. The first choice, ``spare_g48_flop`` at 88.4 um from the flip-flop's
ideal place, has an output pin that the held wiring shuts in.

.. table:: Spares of the trial

   ===================  ===========================  =============================================================
   Spare                Role                         Distance
   ===================  ===========================  =============================================================
   ``spare_g72_flop``   ``stall_previous``           106.4 um from its ideal place, 17.2 um from its chain link
   ``spare_g48_xor2``   fill compare                 144.1 and 147.8 um from its two tapped nets
   ``spare_g48_nand2``  new register's input         71.0 and 84.0 um from its tapped nets
   ``spare_g48_aoi21``  stall's next value           80.6 um from its tapped net
   ``spare_g48_inv``    new register's input         beside the group's gates
   ``spare_g72_inv``    ``stall_previous`` inverted  beside the flip-flop
   ``spare_g52_inv``    ``RESET_B`` high             193.6 um from the flip-flop
   ``spare_g45_inv``    ``spare_cg_06`` enable high  54.8 um from the gate, which stands 889 um from the flip-flop
   ===================  ===========================  =============================================================

The ECO stage reconnected 24 pins on 11 cells and rerouted 20 nets with no
global-route overflow, antenna violation, wiring fault or rule marker. The
comparison found every cell, pin and other net as in the final DEF, and
``make eco-compare-refuses`` refused the planted move. New wiring stays on
Metal2 to Metal5:

.. code-block:: text

   Wire length before: Metal1 0.0 um Metal2 238.7 um Metal3 442.0 um Metal4 54.2 um Metal5 737.0 um
   Wire length after: Metal1 0.0 um Metal2 468.0 um Metal3 1238.5 um Metal4 126.4 um Metal5 871.9 um

Timing
------

The timing runs at the flow's conditions, on the ECO's extraction with max
RC at the slow corner and min RC at the fast one
(``build/rsc_top_eco/timing/eco_slack.rst``).

.. table:: Worst paths through the touched nets, run r35

   ========  ======  ===========  ==========  =======================
   Mode      Corner  Setup (ns)   Hold (ns)   Design setup, hold (ns)
   ========  ======  ===========  ==========  =======================
   func      slow    3.518        0.487       0.255, 0.364
   func      fast    7.558        0.157       3.094, 0.126
   func_120  slow    1.851        0.487       -1.412, 0.364
   func_120  fast    5.891        0.157       1.427, 0.126
   shift     slow    16.774       0.487       3.793, 0.364
   shift     fast    20.988       0.157       6.153, 0.126
   mbist     slow    3.518        0.487       0.255, 0.364
   mbist     fast    7.558        0.157       3.094, 0.126
   ========  ======  ===========  ==========  =======================

Every path through the touched nets meets setup and hold in every mode at
both grades. The worst hold path of the patch runs from
``u_pixel_output.fifo_first[6]`` on the free tree into ``spare_g72_flop``
on the gate's tree. The whole design's figures equal release 1.2's flow
figures, except that release 1.2's layout, closed at 10 ns, misses setup at
8.333 ns by 1.412 ns on paths that the ECO does not touch. The ECO's timing
at the 120 MHz grade on a layout closed for that grade remains to be run.

.. table:: The ECO's paths before and after

   ==========================================  =========================  ===============
   Figure                                      Run r23's trial edit list  Run r35's trial
   ==========================================  =========================  ===============
   Distance of spares from taps                1.5 and 1.7 mm             71 to 148 um
   Setup through touched nets, func, slow      -0.892 ns                  3.518 ns
   Setup through touched nets, func_120, slow  -2.559 ns                  1.851 ns
   Hold through touched nets, fast             1.065 ns                   0.157 ns
   ``scripts/eco_slack.py``                    fails                      passes
   ==========================================  =========================  ===============

Function
--------

The synthesis of the patched copy is proved equal to the patched RTL with
the job of ``equiv-final`` (EQUIVALENT, 2,678 compare points, 17 s), and the
routed netlist of the ECO stage, with ``spare_g72_flop`` named after the
register that it holds, is proved equal to that synthesis from reset with
``equiv-netlists`` (EQUIVALENT, 22,724 compare points, 3 s). With the gate's
tie left out of the
edit list (the netlist written by ``eco_patch.py apply``), the second proof
did not pass: it ended with exit 2, no relation between the registers found
after 497 s, not with a counterexample. The scan shift through all ten
chains of the routed netlist passed, with chain 8 at 713 flip-flops.

Seen to fail
------------

``scripts/eco_slack.py`` failed on run r23's trial edit list on the same
layout (``make eco-timing ECO_BUILD=build/rsc_top_eco_r23``): setup
-0.892 ns in func and mbist and -2.559 ns in func_120, from
``u_reciprocal.loop_factor[2]`` to ``loop_factor[14]`` through the tapped
``u_row_time_solver._07002_``, whose wire grew to 1,491 um.

``eco_patch.py assign`` stopped on a copy of the final netlist in which
``spare_g40_flop``, one of ``spare_cg_06``'s other flip-flops, had its
``RESET_B`` on a logic net: ``spare_g40_flop below spare_cg_06 is not held
in reset, so spare_cg_06 stays shut``.

A first scan shift read the netlist of the default edit list, because
``make scan-shift SCAN_NETLIST=build/rsc_top_eco/layout/eco.v`` rebuilt the
ECO stage without ``ECO_EDITS``. Against the trial's chain report it failed
(chain 8, 47 of 100 bits wrong). ``make eco-trial`` passes its edit list to
every inner run since.

Not run
-------

Sign-off did not run on the patched layout, so its DRC, LVS, electrical,
slack and frozen checks are not run here. The router's rule check and the
comparison with the final DEF ran. The patched RTL did not run in the bench,
and the gate-level bench did not run. The trial ran on release 1.2's layout
only. The 120 MHz grade's layout was not built here.
