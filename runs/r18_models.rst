Run r18: timing models at the sign-off RC corners, derated in every arc
=========================================================================

This run rebuilt the hand-off views of commit 55fefee from the final layout
of run r17 (final DEF sha256 6749ce1e) with ``make views model-check
clock-table THREADS=4``, and ran ``make model-check-swapped THREADS=4``.
The layout, the constraints and the RTL are those of r17.

Cause
-----

Until commit 75937d7 both corners' models read one SPEF, extracted with
the kit's nominal rules and with the vias at the flow's layer settings,
which give every via a tenth of the resistance that the technology LEF
states. Sign-off extracts with the LEF's via resistances and then scales
the capacitance by 1.12 at its slow corner (max RC) and 0.88 at its fast
corner (min RC). In addition, the router's ``write_timing_model`` puts the
constraints' 5% derates into setup and hold arcs only. Clock-to-output,
``scan_en`` to ``scan_out`` and the clock tree paths were written
without them, whether the derates came from the constraints or were set again
in the session for cells and nets, clock and data, by design or by
instance. The model check compared those arcs with timing without
derates, so it passed at 13.8 ps, and the integration notes asked the chip
to derate the block's delay arcs itself.

Fix
---

``flow/extract.tcl`` sets every cut layer to the LEF's resistance and
extracts with the nominal rules, and ``scripts/scale_spef.py`` writes
``rsc_top_maxrc.spef`` and ``rsc_top_minrc.spef`` with every capacitance
and net total scaled, and reads both back against the nominal total. The
router has no ``adjust_rc``, so the scaling is done on the written file.
Each slow model and its check read the max-RC file, each fast one the
min-RC file. ``scripts/derate_model.py`` multiplies the delay tables of
every early arc by 0.95 and of every late arc by 1.05 after each model
session. The check keeps the derates on every path and now also compares
the early ``scan_en`` to ``scan_out`` paths and the clock tree paths.

::

   extract: Via1 2.0 ohm set to the LEF's 20.0 ohm
   extract: TopVia1 0.4 ohm set to the LEF's 4.0 ohm
   scale_spef: build/rsc_top/views/parasitics/rsc_top_nominal.spef: 54500 nets, total 678.3158 pF (capacitances 678.3158 pF)
   scale_spef: build/rsc_top/views/rsc_top_maxrc.spef: 54500 nets, total 759.7137 pF (capacitances 759.7137 pF)
   scale_spef: net totals: ratio 1.12000, expected 1.12
   scale_spef: build/rsc_top/views/rsc_top_minrc.spef: 54500 nets, total 596.9179 pF (capacitances 596.9179 pF)
   scale_spef: net totals: ratio 0.88000, expected 0.88
   derate_model: rising_edge late: 23 arcs times 1.05
   derate_model: combinational early: 10 arcs times 0.95
   derate_model: min_clock_tree_path early: 2 arcs times 0.95
   check_models: shift slow: 88 figures compared, worst difference 16.8 ps, 0 faults
   check_models: shift fast: 88 figures compared, worst difference 14.9 ps, 0 faults
   check_models: 440 figures, worst difference 16.8 ps, tolerance 20 ps
   check_models: PASS

The timer reads the scaled files as written: the wire capacitance of
``core_clk``'s root net is 43.01 fF from the nominal SPEF, 48.17 fF from the
max-RC one and 37.85 fF from the min-RC one.

Checks seen to fail
-------------------

``scale_spef.py --check --factor 1.12`` on the nominal and the min-RC file
fails with ``net totals scale by 0.88000, not 1.12``. The models as the
router writes them, before ``derate_model.py``, fail the check on every
delay arc and pass on setup and hold:

::

   check_models: func slow: 64 figures compared, worst difference 180.3 ps, 20 faults
   check_models: FAIL func slow: clock_late pixel_in_tready core_clk rise: model 3.498, timing 3.672, -174.9 ps
   check_models: FAIL shift slow: combinational scan_out[0] scan_en rise: model 3.860, timing 4.051, -191.4 ps
   check_models: FAIL func slow: tree_late core_clk core_clk rise: model 1.980, timing 2.080, -99.8 ps

``make model-check-swapped`` writes every slow model from the min-RC file
and every fast model from the max-RC file and checks them against the
timing at the right RC corner. The target passes only if the check fails:

::

   check_models: func slow: 64 figures compared, worst difference 366.1 ps, 59 faults
   check_models: shift slow: 88 figures compared, worst difference 562.5 ps, 77 faults
   check_models: FAIL func slow: clock_late pixel_out_tdata[7] core_clk rise: model 3.426, timing 3.792, -366.1 ps
   check_models: FAIL func slow: setup mbist_a_addr[0] core_clk fall: model 0.404, timing 0.706, -301.6 ps
   model-check-swapped: the check refused every model of the wrong RC corner

Figures before and after
------------------------

The first column is the check as it ran before, on the old models and
timing. The second sets the old models against this run's timing, at the
right RC corner and with the derates on every path.

.. table:: Worst difference of the model check (ps)

   =====  ======  ===============  ===================  ============  ===============
   Mode   Corner  Before, own      Old models against   After         Swapped RC
                  check            this run's timing                  corner
   =====  ======  ===============  ===================  ============  ===============
   func   slow    13.7             423.8                16.8          366.1
   func   fast    13.8             105.5                14.9          164.1
   mbist  slow    13.7             423.8                16.8          366.1
   mbist  fast    13.8             105.5                14.9          164.1
   shift  slow    13.7             500.6                16.8          562.5
   shift  fast    13.8             139.1                14.9          236.7
   =====  ======  ===============  ===================  ============  ===============

The 16.8 ps are ``scan_in[9]``'s setup, whose long wire degrades the input
transition differently in the model and the timer. At a transition of 0 ns
the two agree exactly.

.. table:: Model figures at the slow corner before and after (ns)

   ==============================================  ======  ======
   Arc                                             Before  After
   ==============================================  ======  ======
   ``pixel_in_tdata[0]`` setup                     -0.672  -0.775
   ``pixel_out_tdata[7]`` clock to out, late       3.368   3.792
   ``gyro_in_tready`` clock to out, late           2.415   2.675
   ``mbist_a_addr[0]`` setup                       0.603   0.706
   ``scan_out[0]`` ``scan_en`` to out, late        3.726   4.053
   ``core_rst_n`` setup                            0.351   0.443
   ``core_clk`` clock tree, late                   1.851   2.079
   ``core_clk`` clock tree, early                  1.639   1.697
   ==============================================  ======  ======

At the slow corner the mean insertion delay of ``core_clk`` at the
flip-flops went from 1.761 ns to 1.897 ns. The LEF's via resistances alone
give 1.834 ns, and the capacitance scale the rest. Sign-off's 1.940 ns
(run r17) also counts the driving cell of the constraints.

Not checked
-----------

* The models' minimum period, pulse width and falling-edge clock tree arcs
  are not compared with the block's timing.
* The check covers the sample ports of each interface, not every port.
* The SPEFs were not compared with sign-off's own extraction files, and
  sign-off was not run again, since the layout is that of r17.
* The advice of the integration notes for the chip (the instance derate of
  1.0 and a ``set_max_delay`` to a raw reset pin) was tried only on a top
  level made of the block's model alone in the router's timer, where the
  derate took the arc back to its table value and the bound counted the
  model's setup arc.
