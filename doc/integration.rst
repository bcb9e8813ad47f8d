Integration notes
=================

``rsc_top`` is a flat hard block for the camera SoC's top level, on IHP
SG13G2 with eight two-port SRAMs and one pixel clock. One layout serves two
speed grades: ``core_clk`` at 100 MHz and, from release 1.3, at 120 MHz. The function is
in `the specification <plan.rst>`_ and the port behaviour in
`the interface <interface.rst>`_.

Views
-----

``make views`` writes the hand-off views under ``build/rsc_top/views/`` from
the final routed database.

.. table:: Hand-off views

   =============================  ===================================================
   File                           Content
   =============================  ===================================================
   ``rsc_top.gds``                layout with the kit's cell and macro layouts merged
   ``rsc_top.lef``                abstract: outline, pins, obstructions
   ``rsc_top.v``                  final netlist with the scan chains stitched
   ``rsc_top_pg.v``               the same netlist with supply connections, for LVS
   ``rsc_top_maxrc.spef``         parasitics of the routed wires at max RC
   ``rsc_top_minrc.spef``         parasitics of the routed wires at min RC
   ``rsc_top_MODE.sdc``           constraints of each mode (func, func_120, mbist,
                                  shift)
   ``rsc_top_MODES_slow.lib``     timing model of each set of modes with the same
                                  arcs at 1.08 V, 125 C
   ``rsc_top_MODES_fast.lib``     the same at 1.32 V, -40 C
   ``models/``                    the model of each mode, as written
   ``rsc_top_models.txt``         which model serves which mode, and how they differ
   ``model_check.txt``            each model against static timing of the block
   =============================  ===================================================

Use the model of the mode that you time. ``func`` is the functional mode at
100 MHz and ``func_120`` the same mode at 120 MHz; they differ only in
``core_clk``'s period, and the port budgets keep their times (pixel input
4.0 ns, pixel output 5.5 ns) at both grades. The chip times the
BIST ports at 100 MHz and the scan ports at 25 MHz at both grades, and the
functional model has no arcs for them, because case analysis removes them.
``scripts/model_modes.py`` compares the modes' arcs and hands over one model
for modes whose arcs are the same: ``rsc_top_func_func_120_slow.lib`` and
``_fast.lib`` serve both functional modes, since a model's arcs count from
the clock's edge and carry no period. The other modes differ. The
functional model's arcs are a subset of each of the others, equal to them
within 0.3 ps. The
memory test model adds the clock-to-output arcs of ``mbist_dout``, and the
shift model adds the checks of ``scan_en``, the clock-to-output arcs of
``scan_out`` and the paths from ``scan_en`` to ``scan_out``.

Each model is written in a session of its own, with one corner loaded, from
the mode's constraints without driving cells and from the parasitics of its
own RC corner. A driving cell would be counted into every arc. With both
corners loaded, the fast model took the slow corner's minimum period.

Timing models
-------------

The models hold the block's own clock tree. Every arc counts from the
block's pin, with the clock's edge at its clock pin, so the insertion delay
inside the block is part of each setup, hold and clock-to-output figure.
Time the block with propagated clocks, as the model check does.

Each model goes with the parasitics of its RC corner. Both SPEFs come from
one extraction of the routed block with the kit's nominal rules and every
via at the resistance that the technology LEF states. The capacitances are
then scaled and the resistances kept, which are the conditions of the
block's sign-off. If you time the block's netlist in place of the model,
read the SPEF of the corner that you time.

.. table:: Models and parasitics

   =========================  ======================  ===============  =======================
   Model                      Parasitics              Library corner   Capacitance
   =========================  ======================  ===============  =======================
   ``rsc_top_MODE_slow.lib``  ``rsc_top_maxrc.spef``  1.08 V, 125 C    1.12 times the nominal
   ``rsc_top_MODE_fast.lib``  ``rsc_top_minrc.spef``  1.32 V, -40 C    0.88 times the nominal
   =========================  ======================  ===============  =======================

Every arc of a model already holds the specification's 5% on-chip
variation, late delays derated by 1.05 and early delays by 0.95, on clock
and data paths alike. This covers setup and hold, clock-to-output,
``scan_en`` to ``scan_out`` and the clock tree paths. Apply no further
derate to the block's arcs. If the top level sets derates for the whole
design, set them back to 1.0 on the block's instance (here ``u_rsc``):

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells u_rsc]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_rsc]

Do the same with ``-cell_check`` if the top level derates timing checks.
The wires outside the block keep the top level's derates.

The models leave out exceptions with ``-to``, which is how the block bounds
its crossings and raw resets. The crossings bind no port.

Raw resets
^^^^^^^^^^

``core_rst_n`` and ``gyro_rst_n`` enter the block only at the first
flip-flop of a two-flop synchronizer on their own clock, with no
asynchronous path, so both the assertion and the release take effect after
the synchronizer (see `Resets`_). The block bounds the wire from each pin
to that flip-flop to 8 ns with an exception that the models leave out, and
drops its hold check. Each model therefore holds a plain setup arc from
each raw reset to its own clock, and no hold arc.

.. table:: Arcs of the raw resets

   ==============  ==================  ==================================
   Pin             Arc in the model    At the top level
   ==============  ==================  ==================================
   ``core_rst_n``  setup to            bound the wire, or cut the arc;
                   ``core_clk``        no hold check
   ``gyro_rst_n``  setup to            bound the wire, or cut the arc;
                   ``gyro_clk``        no hold check
   ==============  ==================  ==================================

Drive each raw reset from any source, asynchronous to both clocks, for at
least the length given under `Resets`_. Time it as an asynchronous input:
bound the top level's reset wire with ``set_max_delay
-ignore_clock_latency`` to the block's pin and drop hold with
``set_false_path -hold``. The timer then counts the model's setup arc into
the bound. Where the top level needs no bound on the wire, cut the arc with
``set_false_path -to`` the pin.

Model check
^^^^^^^^^^^

``make views`` ends with ``scripts/check_models.py``, which sets each
model's figures beside those of the timer on the routed block, at the same
corner, with the same SPEF and with the constraints' derates on every path.
It fails where a figure is missing, where a port has arcs in a mode where
it should have none, or where the two differ by more than 20 ps. Both sides
take a transition of 0.15 ns at every input and a load of 10 fF at every
output. The table below lists each sample port in its own mode, with the
worse transition, and the largest difference over all modes. The clock tree
rows set the models' ``min_clock_tree_path`` and ``max_clock_tree_path``
beside the earliest and latest clock pin of the block's registers and
SRAMs. In release 1.6.2 the largest difference is 18.8 ps, on the setup of
``scan_in[9]`` against ``gyro_clk`` in shift, where the model asks 18 ps less
than the timer at the slow corner and 17 ps less at the fast one (run r72;
10.5 ps in release 1.6.1, run r67, 5.1 ps in release 1.6, run r64, 11.0 ps in release 1.4.1, run r49, and 11.3 ps in
release 1.4, run r46). On an
earlier layout of release 1.4 the shift model's setup of ``gyro_in_tvalid``
came out 24.3 ps over the timer's, while the functional model's matched it;
written with ``scan_en`` held at 0 the shift model matched as well (run
r40). The model was then the more pessimistic side. Releases 1.2 and 1.3
had their largest differences, 17.6 and 15.4 ps, on the scan inputs' long
wires.

.. Written by scripts/check_models.py (make views) from the layout of commit 1d91b2b (run r67)

=========  ==================  =====================  ========  =====  ==========  ========  ==========  ========  =====================
Interface  Port                Arc                    Clock     Mode   Slow model  Slow STA  Fast model  Fast STA  Worst difference (ps)
=========  ==================  =====================  ========  =====  ==========  ========  ==========  ========  =====================
pixel in   pixel_in_tdata[0]   hold                   core_clk  func   0.874       0.875     0.497       0.497     0.9
pixel in   pixel_in_tdata[0]   setup                  core_clk  func   -0.518      -0.519    -0.341      -0.342    0.7
pixel in   pixel_in_tvalid     hold                   core_clk  func   0.509       0.510     0.375       0.376     0.9
pixel in   pixel_in_tvalid     setup                  core_clk  func   0.024       0.023     -0.153      -0.153    0.4
pixel in   pixel_in_tready     clock to out, early    core_clk  func   3.105       3.106     1.292       1.292     1.3
pixel in   pixel_in_tready     clock to out, late     core_clk  func   3.591       3.591     1.484       1.484     0.4
pixel out  pixel_out_tdata[7]  clock to out, early    core_clk  func   2.868       2.869     1.198       1.198     1.1
pixel out  pixel_out_tdata[7]  clock to out, late     core_clk  func   3.171       3.171     1.326       1.326     0.5
pixel out  pixel_out_tvalid    clock to out, early    core_clk  func   2.581       2.582     1.102       1.103     0.7
pixel out  pixel_out_tvalid    clock to out, late     core_clk  func   2.938       2.938     1.249       1.249     0.7
pixel out  pixel_out_tready    hold                   core_clk  func   0.928       0.929     0.443       0.443     0.8
pixel out  pixel_out_tready    setup                  core_clk  func   0.290       0.289     0.055       0.055     0.3
gyro       gyro_in_tdata[0]    hold                   gyro_clk  func   0.383       0.384     0.155       0.155     0.5
gyro       gyro_in_tdata[0]    setup                  gyro_clk  func   -0.116      -0.116    -0.056      -0.056    0.2
gyro       gyro_in_tvalid      hold                   gyro_clk  func   0.094       0.095     0.048       0.049     0.7
gyro       gyro_in_tvalid      setup                  gyro_clk  func   1.166       1.165     0.461       0.460     0.3
gyro       gyro_in_tready      clock to out, early    gyro_clk  func   1.465       1.466     0.616       0.616     0.7
gyro       gyro_in_tready      clock to out, late     gyro_clk  func   2.145       2.144     0.875       0.874     0.6
BIST       mbist_a_addr[0]     hold                   core_clk  mbist  0.575       0.575     0.402       0.402     0.9
BIST       mbist_a_addr[0]     setup                  core_clk  mbist  1.210       1.209     0.256       0.255     0.8
BIST       mbist_b_ren         hold                   core_clk  mbist  0.380       0.380     0.338       0.339     0.9
BIST       mbist_b_ren         setup                  core_clk  mbist  1.993       1.992     0.590       0.589     0.8
BIST       mbist_sel[0]        hold                   core_clk  mbist  0.038       0.038     0.134       0.135     0.9
BIST       mbist_sel[0]        setup                  core_clk  mbist  2.211       2.210     0.677       0.677     3.7
BIST       mbist_dout[0]       clock to out, early    core_clk  mbist  2.643       2.643     1.128       1.128     0.8
BIST       mbist_dout[0]       clock to out, late     core_clk  mbist  3.025       3.025     1.284       1.283     0.8
scan       scan_en             hold                   core_clk  shift  -0.506      -0.505    -0.137      -0.136    0.9
scan       scan_en             hold                   gyro_clk  shift  -2.678      -2.678    -1.103      -1.102    0.6
scan       scan_en             setup                  core_clk  shift  6.105       6.104     2.406       2.406     0.8
scan       scan_en             setup                  gyro_clk  shift  4.359       4.358     1.796       1.796     3.3
scan       scan_in[0]          hold                   core_clk  shift  0.965       0.966     0.530       0.531     0.8
scan       scan_in[0]          setup                  core_clk  shift  -0.601      -0.601    -0.378      -0.378    0.2
scan       scan_in[9]          hold                   gyro_clk  shift  0.103       0.102     0.045       0.045     0.5
scan       scan_in[9]          setup                  gyro_clk  shift  0.222       0.233     0.090       0.099     10.5
scan       scan_out[0]         clock to out, early    core_clk  shift  2.814       2.815     1.208       1.208     1.7
scan       scan_out[0]         clock to out, late     core_clk  shift  3.234       3.233     1.376       1.375     0.8
scan       scan_out[0]         scan_en to out, late   scan_en   shift  3.961       3.959     1.604       1.603     1.9
scan       scan_out[0]         scan_en to out, early  scan_en   shift  3.549       3.550     1.438       1.438     1.8
scan       scan_out[9]         clock to out, early    gyro_clk  shift  1.971       1.971     0.836       0.837     1.9
scan       scan_out[9]         clock to out, late     gyro_clk  shift  2.257       2.256     0.947       0.947     0.7
scan       scan_out[9]         scan_en to out, late   scan_en   shift  1.356       1.355     0.573       0.572     1.0
scan       scan_out[9]         scan_en to out, early  scan_en   shift  1.202       1.203     0.513       0.513     0.5
reset      core_rst_n          setup                  core_clk  func   -0.147      -0.146    -0.192      -0.191    1.5
reset      gyro_rst_n          setup                  gyro_clk  func   -0.221      -0.221    -0.104      -0.104    0.6
clock      core_clk            clock tree, early      core_clk  func   1.183       1.184     0.567       0.568     0.8
clock      core_clk            clock tree, late       core_clk  func   1.922       1.923     0.931       0.931     0.9
clock      gyro_clk            clock tree, early      gyro_clk  func   0.744       0.745     0.329       0.330     1.0
clock      gyro_clk            clock tree, late       gyro_clk  func   0.938       0.938     0.404       0.404     0.6
=========  ==================  =====================  ========  =====  ==========  ========  ==========  ========  =====================

Figures are in ns. A positive hold figure is the time for which you must
keep an input stable after the clock edge at the block's clock pin.

Outline and layers
------------------

The die is 3,096.96 x 1,935.36 um from release 1.4 on (3,139.20 x 1,961.82
um up to release 1.3). The south-east corner, from x = 2,477.57 um and
below y = 580.61 um, is the PLL's: the block draws no cell, wire, pin or
grid shape there on any layer. The LEF's obstructions leave that corner
free on every layer, and an OVERLAP polygon gives the block's L-shaped
footprint, so that the PLL can be placed and routed there. TopMetal2 is left
to the chip. Signals use Metal2 to Metal5, with pins on Metal3 on the east and
west edges and on Metal2 on the north and south edges.

.. table:: Pin placement

   ==============================  ======  =========================================
   Pins                            Edge    Span
   ==============================  ======  =========================================
   ``pixel_in_*``                  west    beside the channel
   ``pixel_out_*``                 east    beside the channel, north of the PLL
   ``core_clk``, ``core_rst_n``    east    beside the PLL's north edge
   ``gyro_*``                      north   above the north strip's gap
   ``scan_*``, ``mbist_*``         south   west of the PLL
   ==============================  ======  =========================================

The pins keep their edges and, from release 1.4 on, release 1.3's order
along each edge, and each interface's pins stand next to each other at the
least pitch of two tracks. Release 1.4's positions, which release 1.4.1 keeps
(runs r46 and r49):

.. Written by scripts/pin_table.py from the final DEF; die 3096.96 x 1935.36 um

.. table:: Pin positions

   ===============  =====  ====  ====================
   Interface        Edge   Pins  Span (um)
   ===============  =====  ====  ====================
   pixel in         west   13    y 984.48 to 994.56
   pixel out        east   12    y 1054.20 to 1063.44
   clock and reset  east   2     y 586.32 to 587.16
   gyro             north  68    x 1411.20 to 1475.52
   scan             south  21    x 1210.56 to 1229.76
   memory test      south  124   x 1230.72 to 1348.80
   ===============  =====  ====  ====================

The exact pin positions are in the LEF.

Clocks
------

``core_clk`` enters on the east edge beside the PLL and drives every core
register and the 32 macro clock pins (16 nets) through one balanced tree.
``gyro_clk`` enters on the north edge and clocks only the gyro FIFO's write
side. The two clocks have no phase relation. Time ``core_clk`` at 10 ns, or
8.333 ns at the 120 MHz grade, and ``gyro_clk`` at 20 ns in the functional
mode, ``core_clk`` at 10 ns and ``gyro_clk`` at 20 ns in memory test at
both grades, and both at 40 ns in scan shift.

The table gives each clock's insertion delay from its pin, with a transition
of 0.15 ns at the pin and the parasitics of the corner. The flip-flop and
SRAM columns come from the timer with the block's derates, early for the
least and late for the largest figure, and the mean is taken midway between
early and late at every flip-flop. The last column is the models'
``min_clock_tree_path`` and ``max_clock_tree_path``, which hold the same
derates and so match the earliest and latest clock pin. Run
``make clock-table`` to print the table again from a new build. The clock
tables of the run records come from sign-off, which times the clock pins
behind the driving cell of the block's constraints (``sg13g2_buf_4``), so
they stand slightly higher (run r36: a mean of 2.155 ns for ``core_clk`` at
the slow corner).

.. Written by scripts/clock_table.py from the build of commit 971f28a (run r72), func mode, clock transition 0.15 ns

.. table:: Insertion delay (ns)

   ========  ======  =================  ================  ===================  ===============  ==================
   Clock     Corner  Flip-flops, least  Flip-flops, mean  Flip-flops, largest  SRAM clock pins  Model, min and max
   ========  ======  =================  ================  ===================  ===============  ==================
   core_clk  slow    1.470              1.673             1.964                1.174 to 1.776   1.173 and 1.963
   core_clk  fast    0.677              0.776             0.916                0.552 to 0.830   0.551 and 0.915
   gyro_clk  slow    0.689              0.760             0.848                none             0.688 and 0.848
   gyro_clk  fast    0.295              0.329             0.373                none             0.294 and 0.372
   ========  ======  =================  ================  ===================  ===============  ==================

The SRAMs' read clock pins (``B_CLK``) come before the registers on purpose
at both grades, and the capture registers of each bank after the mean (see
`Release 1.3`_). The earliest SRAM clock pin is a read clock pin.

The models assume that the clock's edge at the block's pin is time zero of
every arc, and that the chip adds its own latency up to the pin. The port
budgets of the hand-off SDCs count from the mean arrival at the block's
flip-flops. To keep the registers that talk to the block balanced with it,
let ``core_clk`` reach the block's pin earlier than those registers by about
the mean insertion delay, and ``gyro_clk`` likewise. Those registers then
launch later than every hold figure of the model table at both corners.

Resets
------

Both resets are asynchronous, active low, and may come from any source.
Inside the block each is synchronized by two flip-flops of its own clock and
acts synchronously, so both clocks must run while a reset is low. Hold each
reset low for at least 120 ns (6 ``gyro_clk`` cycles). You can assert
either reset alone, or both.

.. table:: Resets at the ports

   ================  =====================================  ==============================================
   Reset             While it is low                        After the release
   ================  =====================================  ==============================================
   ``core_rst_n``    ``pixel_in_tready`` and                ``pixel_in_tready`` rises after the 13th
                     ``pixel_out_tvalid`` fall within       ``core_clk`` edge that samples the release.
                     three ``core_clk`` cycles, and         ``gyro_in_tready`` rises after the third
                     ``gyro_in_tready`` within three        ``gyro_clk`` edge that follows the core side's
                     ``gyro_clk`` cycles. Frames in         release, which comes at the second ``core_clk``
                     flight are lost, and the gyro FIFO     edge that samples the release (80 ns at most).
                     is emptied.                            The next frame starts at the first start of
                                                            frame, with the reset configuration unless a
                                                            packet comes first.
   ``gyro_rst_n``    ``gyro_in_tready`` falls within        ``gyro_in_tready`` rises after the third
                     three ``gyro_clk`` cycles, and the     ``gyro_clk`` edge that samples the release.
                     FIFO's beats are dropped. The          Send a configuration packet whose
                     integrator restarts gyro time at 0,    ``frame_start`` counts from the reset before
                     keeps its angles and ends the state    the next frame.
                     that follows a lag fallback. The
                     pixel side goes on, and a pose that
                     waits for gyro data falls back after
                     the gyro timeout.
   Both              As ``core_rst_n``.                     As ``core_rst_n``.
   ================  =====================================  ==============================================

A transfer offered in the first cycle after a ``tready`` rises again is
taken. A release that meets an edge's setup and hold window can be sampled
one edge later. Note that a gyro beat offered in the first four ``gyro_clk`` cycles
after ``core_rst_n`` falls can still be taken, and is then dropped with the
FIFO's other beats.

Modes
-----

The block has three modes, set by ``scan_en`` and ``mbist_en``.

.. table:: Modes

   ===========  ===========  ============  ===============================
   Mode         ``scan_en``  ``mbist_en``  Clocks
   ===========  ===========  ============  ===============================
   func         0            0             ``core_clk`` 10 ns, ``gyro_clk`` 20 ns
   func_120     0            0             ``core_clk`` 8.333 ns, ``gyro_clk`` 20 ns
   mbist        0            1             ``core_clk`` 10 ns, ``gyro_clk`` 20 ns
   shift        1            0             both 40 ns
   ===========  ===========  ============  ===============================

Memory test
^^^^^^^^^^^

With ``mbist_en`` high, all eight SRAMs take their BIST pins from the
``mbist_*`` ports, the same on all eight: port A writes and port B reads.
The macro forbids any access from one cycle before to one cycle after a
change of its BIST enable, so ``mbist_en`` may change only while
``core_rst_n`` is low, which holds every functional access off. To enter or
leave memory test:

#. Pull ``core_rst_n`` low, with ``mbist_a_men`` and ``mbist_b_men`` low.
#. After at least 4 ``core_clk`` cycles, change ``mbist_en``.
#. Keep ``mbist_a_men`` and ``mbist_b_men`` low for 2 cycles on either side
   of the change.
#. Release ``core_rst_n`` at least 2 cycles after the change, and no sooner
   than 120 ns after it fell.

The BIST ports reach the macros' BIST pins with no register between,
through port A's shared bus and the gates of ``mbist_en`` (release 1.3),
and ``mbist_dout`` leaves through two registers. At a rising edge ``k`` of
``core_clk``:

.. table:: BIST transfers

   ======  ============================================  =========================================
   Access  Ports at edge ``k``                           Result
   ======  ============================================  =========================================
   Write   ``mbist_a_men`` = 1, ``mbist_a_wen`` = 1,     every bank writes ``mbist_a_din`` at
           ``mbist_a_addr``, ``mbist_a_din``,            ``mbist_a_addr`` at edge ``k``, in the
           ``mbist_a_bm``                                bits where ``mbist_a_bm`` is 1
   Read    ``mbist_b_men`` = 1, ``mbist_b_ren`` = 1,     the word of bank ``mbist_sel`` is on
           ``mbist_b_addr``                              ``mbist_dout`` after edge ``k + 2``
   ======  ============================================  =========================================

Hold ``mbist_sel`` stable from edge ``k + 1`` to edge ``k + 2``.
``mbist_dout`` is 0 while ``mbist_en`` is low. The macro has no conflict
handling, so a read of the word that is written at the same edge returns
undefined data. The BIST algorithm must read a word no earlier than the
edge after its write.

Scan
^^^^

Every flip-flop is a scan flip-flop, on ten chains. Chains 0 to 8 shift on
``core_clk`` and chain 9 on ``gyro_clk``, and both clocks run at 25 MHz in
shift. ``scan_out`` is the AND of ``scan_en`` and the chain's last
flip-flop, so it is 0 in the other modes. Every clock gate's test enable is
``scan_en``, so the gates pass the clock while ``scan_en`` is high. Keep
``mbist_en`` low.

``scan_en`` is timed with a 16 ns budget at 25 MHz, at every scan flip-flop
and every clock gate. Change it no later than 16 ns after a rising edge of
both clocks: raise it one cycle before the first shift edge, and lower it
one cycle before the capture edge.

With ``scan_en`` low, the clock gates follow their functional enables and
every flip-flop takes its functional input, so the capture paths are the
functional paths. The functional mode times them at 10 ns on ``core_clk``
(8.333 ns in ``func_120``) and 20 ns on ``gyro_clk``. A capture can therefore run at any rate up to
those, at speed or at the shift rate. The two clocks are asynchronous in
every mode, and the crossings between them have a setup bound but no hold
check (``constraints/crossings.sdc``). To avoid a race at those endpoints,
pulse one clock in each capture, or mask the endpoints of the crossings in
a pattern that pulses both: the first stages of the synchronizers
(``u_gyro_fifo.u_*_sync.stage*``) and the registers that take the FIFO's
data on ``core_clk`` (``u_gyro_integrator.next_rate*`` and
``u_gyro_integrator.next_delta*``).

.. Written by scripts/chain_table.py from the build of commit 1d91b2b (run r67)

.. table:: Scan chains

   =====  ==============  ===============  ============  ==========
   Chain  Input           Output           Clock         Flip-flops
   =====  ==============  ===============  ============  ==========
   0      ``scan_in[0]``  ``scan_out[0]``  ``core_clk``  640
   1      ``scan_in[1]``  ``scan_out[1]``  ``core_clk``  641
   2      ``scan_in[2]``  ``scan_out[2]``  ``core_clk``  641
   3      ``scan_in[3]``  ``scan_out[3]``  ``core_clk``  641
   4      ``scan_in[4]``  ``scan_out[4]``  ``core_clk``  640
   5      ``scan_in[5]``  ``scan_out[5]``  ``core_clk``  641
   6      ``scan_in[6]``  ``scan_out[6]``  ``core_clk``  641
   7      ``scan_in[7]``  ``scan_out[7]``  ``core_clk``  641
   8      ``scan_in[8]``  ``scan_out[8]``  ``core_clk``  641
   9      ``scan_in[9]``  ``scan_out[9]``  ``gyro_clk``  275
   =====  ==============  ===============  ============  ==========

Run ``make chain-table`` to print the table again from the flow's chain
report.

Gyro fallback
-------------

The block waits for the gyro. A row's pose is formed once a beat covers
its time. With a sender within the limits below, a pose falls back to the
last beat's rates in two cases only: once the gyro FIFO has stayed empty
on the core side for 16,384 ``core_clk`` cycles (163.84 us at 100 MHz,
136.5 us at 120 MHz), that is after the stream has stopped, and in the
state that follows a lag fallback (below). The timeout follows from the
sender's limits, which the top level must meet:

.. table:: Gyro sender limits

   ==================================================  ==========================
   Limit                                               Value
   ==================================================  ==========================
   Longest interval between beats at the port          100 us (10,000 cycles at
                                                       100 MHz, 12,000 at
                                                       120 MHz)
   Latest offer of a beat after its end time           25 us
   Shortest delta of one beat                          more than a sixteenth of
                                                       ``row_time`` (0.64 us at
                                                       rows of 10.24 us), so the
                                                       rules need rows shorter
                                                       than 1.6 ms (16 x 100 us)
   Largest delta of one beat                           65,535 time units
   Gyro time across ``gyro_in_tready`` low             kept: samples are queued
                                                       for as long as it is low,
                                                       then offered back to back
   Configuration packet                                with every frame where the
                                                       sensor and the gyro run
                                                       from separate clocks
   Time count after a core reset                       started again, for example
                                                       by ``gyro_rst_n``
   ==================================================  ==========================

While the block waits for a beat, rows wait for their poses, and once the
line buffers fill ``pixel_in_tready`` stays low. With a sender within the
limits, that happens when the line buffers' run-ahead (ten row periods at
the built ``ENTRIES`` of 12) is shorter than a beat interval plus the
sender's latency and about 2 us of the block's own delay, for example with
rows narrower than 1,024 pixels at one pixel a cycle. It also happens at a
frame's start after a long pause of the video, while the integrator takes
the samples queued meanwhile at six ``core_clk`` cycles each. The sensor
side must then buffer the pixels that arrive. The specification gives the
hold in both cases (Gyro integration).

If the stream stops, ``pixel_in_tready`` stays low for at most the timeout
and two cycles after the FIFO last held a beat, plus the output of up to
``S/2 + 1`` rows near a frame's top (``11 x W + 256`` cycles with
``pixel_out_tready`` high), and every later pose falls back at once, so the
video goes on. Where the stream's last beats came in a lag wait, the
timeout counts from the later restart of the count that the interface
gives (Gyro input). A beat that arrives after a fallback is taken in the
usual way, and no time is counted twice. A gyro reset restarts gyro time
once, and the poses of frames that started before it take the held angles.

A stream whose beats keep coming while its time lags the rows is outside the
limits above. The block bounds the wait for it and lets the waiting pose
fall back, so the video goes on (the interface gives the bounds). After
such a lag fallback every pose that a row waits for falls back at once,
until a beat covers the integrator's group or a gyro reset restarts gyro
time. After a gyro reset the new stream then starts as after any gyro
reset. Without a gyro reset this state has no bound, even once the stream
is back within the limits.

Power
-----

``VDD`` and ``VSS`` are the block's TopMetal1 straps. They run north-south
over the whole die except the PLL corner and are the block's supply pins in
the LEF.

.. table:: TopMetal1 straps

   ============  ================================================================
   Item          Value
   ============  ================================================================
   Width         3.0 um
   Pitch         151.2 um for each net, ``VDD`` and ``VSS`` alternating every
                 75.6 um
   Count         21 ``VDD``, 21 ``VSS``
   First strap   ``VDD`` centred at x = 17.3 um, ``VSS`` at x = 92.9 um
   Extent        from the core's south edge to y = 1,954.48 um, and from
                 y = 590.19 um over the PLL corner's width
   ============  ================================================================

Connect the chip's TopMetal2 grid to every strap that it crosses with
TopVia2 arrays by the kit's generated via rule: 0.9 um cuts at a pitch of
1.96 um, enclosed by 0.5 um of TopMetal1 and 0.55 um of TopMetal2. A 3 um
strap takes one cut across its width. Where your TopMetal2 lines are wider
than 5 um and run side by side for over 50 um, keep them 5 um apart (the
kit's TM2.bR), in straps and rings too.

The static IR-drop limit of 3% per rail covers the chip's grid and the
block together, because their drops add. The block takes 1% (10.8 mV) of it
and leaves 2% to the chip's grid down to the TopMetal1 straps. Sign-off
measured at most 3.46 mV inside the block at the workload's power of
29.96 mW at 100 MHz, and 4.15 mV at 35.93 mW at 120 MHz, with the straps as
ideal sources (run r72; release 1.6.1: 3.71 and 4.45 mV, run r68; release
1.6: 2.91 and 3.50 mV, run r64; release
1.4.1: 2.38 and 2.85 mV, run r49; release 1.3: 4.32 and 5.18 mV at 31.31
and 37.55 mW, run r36). It states the drop against its typical supply of
1.2 V (0.29% and 0.35%). Against 1.08 V the drop is 0.32% and 0.38%, well
inside the share of 10.8 mV.

Spare cells
-----------

The block carries 76 groups of spare cells for a fix in the metal and via
layers alone. No logic cell lies more than about 150 um from a group. Their
mixes, places and reasons are given in the plan's section on spare cells.

.. table:: Spare cells

   ===================  ======================================================
   Item                 Value
   ===================  ======================================================
   Names                ``spare_gNN_KIND``, for example ``spare_g00_mux2``;
                        ties ``spare_gNN_tieN``, driving nets
                        ``spare_gNN_lowN``
   Inputs               tied low by the group's ``sg13g2_tielo`` cells
   Outputs              open
   Flip-flops           ``sg13g2_sdfrbpq_1``, held in reset by the tied
                        ``RESET_B``, on no scan chain, clocked through gates
                        of their own (``spare_cg_NN``, eight flip-flops a
                        gate), which pass the clock only in their domain's
                        reset and in scan shift
   ===================  ======================================================

To use a spare, disconnect its inputs from the tie net, connect them and its
output in the metal layers, and route the changed nets again. A spare
flip-flop takes the clock once its region's gate is tied open: move the
gate's ``GATE`` pin to a high net, driven by a spare inverter whose input
stays on its group's tie net, since the groups hold tie-low cells only. Its
``RESET_B`` goes high the same way (or from the unit's reset), and, if it is
to be scanned, it takes a place on a chain. The gate's other flip-flops
then take the clock too and stay in reset, because their ``RESET_B`` stays
tied low. ``scripts/eco_patch.py`` does this on the spares nearest the nets
that a change taps, and ``make eco-trial`` runs it on a trial change (run
r35). Instead, you can move the flip-flop's clock pin to a leaf net of the
free tree (``clknet_leaf_N_core_clk``, not a net below a gate), as
``tests/cases/eco_trial_flop/edits.json`` does for ``spare_g72_flop``.

Metal-only ECO
--------------

``make eco`` applies a list of pin connections to the final layout in the
metal and via layers alone, and times the result. The list is
``tests/cases/eco_trial/edits.json``, a trial that changes no function, or
another that you give with ``ECO_EDITS``::

   {"connect": [["spare_g12_nand2", "A", "u_row_time_solver._07002_"],
                ["spare_g12_nand2", "Y", "eco_fix_0"],
                ["spare_g24_nor2", "A", "eco_fix_0"]],
    "nets": ["eco_fix_0"]}

Each entry moves an instance pin to a net, and each net under ``nets`` is
created. Instance names are those of the DEF, with a dot between levels of
the hierarchy. A net that loses pins stays, with its other pins. The stage
stops if a pin is given two nets, if a name is unknown, or if a touched net
is left with two drivers or with loads and no driver.

Every cell keeps its place, and no cell is added or removed. The edits are
made in a session read from the final DEF, in which every net that they
leave alone is held as fixed special wiring. A net that gains pins keeps
its wiring, and the router adds the branches. A net that loses a pin is
routed again from nothing unless its wiring reaches Metal5, because a stub
left on the pin can shut the pin's new net out. New wiring keeps to Metal2
to Metal5, and the spare cells' pins are on Metal1, so the top metals stay
as released. The touched nets are then spliced into the final DEF, and
the result is read again and checked. The stage stops on any global-route
overflow, antenna violation, open or dead end, or router rule marker, and
on any difference from the final DEF outside the touched nets.

.. table:: Outputs of ``make eco``

   ========================================  ================================================
   File (under ``build/rsc_top_eco/``)       Contents
   ========================================  ================================================
   ``layout/eco.odb``, ``.def``, ``.v``,     patched layout, netlist and GDS
   ``.gds``
   ``layout/eco.rpt``                        pins reconnected, nets rerouted with their
                                             wire length and layers, the layers with wiring
                                             added or removed, and the layers held
   ``layout/route.log``, ``final.log``       the route and the checks
   ``views/rsc_top_maxrc.spef``,             parasitics of each RC corner, made as for the
   ``rsc_top_minrc.spef``                    base views
   ``timing/``                               worst paths of every mode at both corners on
                                             those parasitics, as ``make timing-report``
   ========================================  ================================================

``make eco-timing`` also times ``func_120``, the functional mode of the
120 MHz grade, and fails where a path through a touched net misses setup or
hold in any mode (``timing/eco_slack.rst``). List the held layers of
``eco.rpt`` under ``[frozen]`` ``layers`` in the ECO's sign-off
configuration. ``make eco-compare-refuses`` shows that the
comparison with the final DEF fails on a layout in which one held net has
moved.

What the chip must check
------------------------

The block's sign-off leaves these checks to the chip:

* Metal density and fill. The block has no fill, so density is judged on
  the chip with its fill.
* The SRAMs' insides, which DRC and LVS take as the kit's black boxes.
* The IR drop of the chip's own grid, which adds to the block's.
* TopMetal2, including TM2.bR over the block.
* The raw resets' wires up to the block's pins, which the models leave
  to the top level (see `Raw resets`_).

Timing figures
--------------

The sign-off figures of the final layout are in the README's table of
targets, with the run that gave them. The slow corner binds setup and the
fast corner hold.

Release 1.6.2
-------------

Release 1.6.2 keeps release 1.6.1's ports, pin positions, outline, LEF
footprint, modes and gyro sender limits. Its function changes in one
case: a gyro reset that comes after a covering beat has ended the state
that follows a lag fallback, and before the next beat, now clears the gyro
wait count as well, so the first rows of a new stream within the limits
wait for its first beat instead of falling back (the specification's
"Lagging stream"). The layout is new, so take its timing models and SPEF:
the registers' mean insertion delay at the slow corner is 1.673 ns against
1.655 ns in release 1.6.1 (the table above), so start ``core_clk`` at the
block's pin about 0.02 ns earlier than for release 1.6.1. ``gyro_clk``'s
mean is 0.760 ns against 0.846 ns. Power on the workload is 29.96 mW at
100 MHz and 35.93 mW at 120 MHz (run r72).

Release 1.6.1
-------------

Release 1.6.1 keeps release 1.6's ports, pin positions, outline, LEF
footprint, modes and gyro sender limits. Its function changes in one
case: after a lag fallback, a gyro reset now clears the gyro wait count
too, so the first rows of a new stream within the limits wait for its
first beat instead of falling back (the specification's "Lagging
stream"). The specification now also gives the limit on the gyro beats
that a two-row group may take at one pixel a cycle, ``(W - 88) / 6``,
which every sender within the rules meets from 288 pixels a row. The
layout is new, so take its timing models and SPEF: the registers' mean
insertion delay at the slow corner is 1.655 ns against 1.556 ns in
release 1.6 (the table above), so start ``core_clk`` at the block's pin
about 0.10 ns earlier than for release 1.6. ``gyro_clk``'s mean is
0.846 ns against 1.120 ns. Power on the workload is 30.73 mW at 100 MHz
and 36.86 mW at 120 MHz (run r68).

Release 1.6
-----------

Release 1.6 keeps release 1.5's ports, pin positions, outline, LEF
footprint and modes. Its function changes under the gyro lag rules
(the specification's "Lagging stream"): samples that your sender queues
while the block takes no beat no longer make poses fall back, and a gyro
reset ends the state that follows a lag fallback. Your gyro sender must
keep every beat longer than a sixteenth of a row time (the table of sender
limits above). The layout is new, so take its timing models and SPEF: the
registers' mean insertion delay at the slow corner is 1.556 ns against
1.527 ns in release 1.5 (the table above), so start ``core_clk`` at the
block's pin about 0.03 ns earlier than for release 1.5. ``gyro_clk``'s
mean is 1.120 ns against 1.046 ns. Power on the workload is 29.48 mW at
100 MHz and 35.35 mW at 120 MHz (run r64).

Release 1.5
-----------

Release 1.5 keeps release 1.4.1's ports, pin positions, outline, LEF
footprint, modes and function. Its ``core_clk`` tree is laid out from the
floorplan (the specification's "Clock tree"), so take its new timing models
and SPEF: the registers' mean insertion delay at the slow corner is
1.527 ns against 2.330 ns in release 1.4.1 (the table above, by ``make
clock-table``), so start ``core_clk`` at the block's pin about 0.8 ns
later than for release 1.4.1 to keep the registers that talk to the block
balanced with it. ``gyro_clk``'s mean is 1.046 ns against 0.972 ns. Power on the workload is 30.22 mW at 100 MHz and 36.24 mW at 120 MHz (run r57).

Release 1.4.1
-------------

Release 1.4.1 keeps release 1.4's ports, pin positions, outline, LEF
footprint, modes and function; only the placement inside changed. Take its
new timing models and SPEF: the clock tree is deeper, and the registers'
mean insertion delay at the slow corner is 2.330 ns against 1.914 ns in
release 1.4 (the table above, by ``make clock-table``), so start
``core_clk`` at the block's pin about 0.4 ns earlier than for release 1.4
to keep the registers that talk to the block balanced with it. Power on
the workload is 28.96 mW at 100 MHz and 34.73 mW at 120 MHz (run r49).

Release 1.4
-----------

Release 1.4 keeps the ports, their edges and their order along each edge,
the modes, both speed grades and the function, and shrinks the outline to
3,096.96 x 1,935.36 um, with the PLL's corner from x = 2,477.57 um and
below y = 580.61 um. Place the new LEF and read the pin positions from it;
each interface's pins now stand next to each other at the least pitch
(`Outline and layers`_). Inside, the register file stores five of its
eight coefficients, which no port shows. This holds only because the gyro
integrator writes ``h00`` and ``h11`` as 1.0 and ``h01`` as
``sat16(-h10)`` in every entry, so the file rebuilds those three from the
others. A change to the integrator that forms other terms for them needs
the full eight-coefficient entries back in the register file, and the
register file's proof against release 1.3 (``make pose-file-proof``) then
no longer applies. The clock tree is smaller: the
registers' mean insertion delay at the slow corner is 2.016 ns against
2.184 ns in release 1.3, and the models carry the new figures. Power on
the workload is 28.75 mW at 100 MHz and 34.47 mW at 120 MHz (run r46).

Release 1.3
-----------

Release 1.3 adds the 120 MHz grade: ``core_clk`` at 8.333 ns, 120 Mpx/s at
one output pixel a cycle. The function, the ports, the pin placement, the
outline, the layers, the SRAMs and ``gyro_clk`` stay as in release 1.2. One
layout is signed off at both grades (run r36), so a chip that runs the
block at 100 MHz takes the same views.

What changes for the top level:

* Constraints. Time the functional mode with ``rsc_top_func.sdc`` at
  100 MHz or ``rsc_top_func_120.sdc`` at 120 MHz; both name the same port
  budgets in ns. Memory test stays at 10 ns and scan shift at 40 ns at both
  grades. One model pair serves both functional modes (`Views`_).
* SRAM read clocks. Each SRAM's read clock pin (``B_CLK``) takes the clock
  0.353 to 0.416 ns before the mean of the registers at the slow
  corner, and each bank's capture registers take it 0.435 to 0.482 ns
  after the read clock, so that the SRAM's clock-to-output of up to
  7.88 ns derated fits in the 8.333 ns period. The write clock pins
  (``A_CLK``) stay behind their write gates. The memory test's port paths
  reach these macros, and sign-off's clocks check holds their clock pins
  within 0.5 ns of the registers' mean. The models carry it: the SRAM clock
  pins' arrivals enter the memory-test arcs.
* Insertion delays. The mean at the flip-flops is 2.067 ns for ``core_clk``
  and 0.675 ns for ``gyro_clk`` at the slow corner, 0.924 and 0.309 ns at
  the fast corner (release 1.2: 2.025 and 1.157 ns, 0.908 and 0.535 ns).
  Balance the registers that talk to the block to the new means, which the
  models carry.
* Pixel input. At 120 MHz a row of 1,024 pixels takes 8.53 us, so the line
  buffers run ahead of the rows in flight by a sixth less time, and a gyro
  sender at the limits holds ``pixel_in_tready`` low for longer than at
  100 MHz. The specification's input hold table (Gyro integration) gives
  the hold and the pixels that the sensor side must buffer for each
  ``ENTRIES`` at both clocks.
* Gyro timeout. It counts 16,384 ``core_clk`` cycles, 136.5 us at 120 MHz.
  The sender's limits still hold within it (the specification's table of the
  gyro timeout at 120 MHz).
* Memory test. Port A's functional and BIST pins take one bus, which
  carries the BIST ports' values while ``mbist_en`` is high, and
  ``mbist_sel`` and port B's BIST inputs are ANDed with ``mbist_en``. The
  functional modes therefore have no path from a memory-test port, as
  before, and memory test keeps its 5.0 ns budgets at 10 ns
  (0.967 ns of setup slack in run r36).
* Scan. The chains keep their ports and lengths (the chain table above), but
  the flip-flops in them change with the new netlist: patterns of release
  1.2 do not apply.
* Spare cells. The layout carries 86 spare groups of 761 cells, 86 spare
  flip-flops and 12 spare clock gates (release 1.2: 76 groups, 701 cells).
* Power and IR drop. On sign-off's workload the block draws 31.31 mW at
  100 MHz and 37.55 mW at 120 MHz (release 1.2: 30.53 mW at 100 MHz); the
  static drop inside the block is 4.32 mV at most at 100 MHz and
  5.18 mV at 120 MHz (run r36). Size the chip's grid share from the
  figures of the grade that the chip runs.

Release 1.2 is rebuilt from its commit: ``git checkout 19d4029``, then ``make``
and ``make signoff`` (final DEF sha256 d8dada77).

Release 1.2
-----------

Release 1.2 keeps the function, the ports, the pin placement, the outline,
the layers and the constraints of release 1.1, and draws about half its
power on the workload: 30.53 mW against 63.38 mW (run r28). Registers that hold
their value take the clock only when they load, through 26 new clock gates
(the specification's clock gates table), and the resampler reads a
line-buffer bank only for a word that the bank's output does not already
hold.

What changes for the top level:

* Insertion delays. The gates and their trees add to the clock's insertion
  delay: the mean at the flip-flops is 2.025 ns for ``core_clk`` and
  1.157 ns for ``gyro_clk`` at the slow corner (release 1.1: 1.804 and
  0.729 ns), because the FIFO's words now hang below gates. Balance the
  registers that talk to the block to the new means, which the models
  carry.
* ``scan_en`` is the test enable of every clock gate. While it is high every
  gate passes the clock, so every register shifts. Keep it low in the
  functional and memory test modes, as before; with it high the gated
  registers take the clock in every cycle, which costs power but not
  function.
* Every gate's enable comes from registers of its clock and meets the
  gate's setup with at least 2.295 ns at the slow corner (run r28), except
  the gyro FIFO's four word gates, which take their enable from
  ``gyro_in_tvalid`` and ``gyro_in_tready``. The port budget of
  ``gyro_in_tvalid`` (9 ns of the 20 ns period) now also covers those
  gates' setup, which sign-off times.
* Scan chains keep their ports, and their lengths change (the chain table
  above). Patterns of release 1.1 do not apply.
* The spare flip-flops hang on gates of their own, so a metal-only change
  that uses one ties its gate open or moves its clock pin (see `Spare
  cells`_).
* Power and IR drop. The block draws 30.53 mW at the workload, of which
  the clock tree takes 9.68 mW and the SRAMs 2.97 mW; the static drop
  inside the block is 3.5 mV at most (0.29% of 1.2 V), against 3.6 mV in release 1.1 (run r28). Size the chip's grid share from these
  figures.

Release 1.1 is rebuilt from its commit: ``git checkout 051a838`` and ``make
eco-layout eco-views`` give its final DEF (sha256 c42fa178) and views under
``build/rsc_top_eco/``, and ``signoff run signoff/rsc_top_eco.toml`` signs
it off. Release 1.0.1 is ``git checkout 6795879`` and ``make``.

Release 1.1
-----------

Release 1.1 changes the behaviour of the gyro input under lag, as a change
in the metal and via layers on the spare cells of release 1.0.1. When the
next row to issue (the first row whose last anchor has not been issued)
waits for a pose that the integrator may write while the input is held or
between frames (a lag wait), only the first beat clears the gyro
timeout, so a stream whose beats keep coming while its time lags the rows
makes the waiting pose fall back after the timeout, and the input is held
for a bounded time. After such a fallback every waiting pose falls back at
once until gyro time covers a group again. A sender within the limits above
sees no change, except in the state that follows a lag fallback, in which
its poses fall back too (the specification's Lagging stream). The interface
gives the bounds. The specification gives the rule as the RTL now has it,
in which queued beats that run ahead of the rows also clear the count and a
gyro reset also ends the state that follows a lag fallback.

Nothing changes in the ports, the pin placement, the outline, the layers
given above or the constraints, and every cell keeps its place. The change
uses 17 spare gates, 5 spare buffers and one spare flip-flop, so 77 spare
flip-flops remain on ``core_clk``. That flip-flop has its ``RESET_B`` tied
high and joins a ``core_clk`` scan chain, which becomes one flip-flop
longer. The scan
patterns of release 1.1 take their chain lengths from the chain report that
``make eco-patch`` writes at the tag with that flip-flop counted
(``build/rsc_top_eco/patch/rsc_top.chains``).

The views of release 1.1 have the names of the hand-off views above and are
built, at its tag, from the patched layout under ``build/rsc_top_eco/views/``.
Their figures come from the release 1.1 sign-off run.

.. table:: Figures of release 1.1

   ==============================================  ==============================  ============
   Figure                                          Release 1.0.1                   Release 1.1
   ==============================================  ==============================  ============
   Setup slack, func, slow corner                  1.064 ns (r21)                  1.064 ns (r24)
   Hold slack, fast corner, every mode             0.104 ns (r21)                  0.106 ns (r24)
   Largest difference, model against timer         16.3 ps (r21)                   16.3 ps (r24)
   Static IR drop, ``VDD`` and ``VSS``             3.6 mV and 3.1 mV (r21)         3.6 mV and 3.1 mV (r24)
   Scan chain lengths, ``core_clk``                710 and 711 (r14)               710 and 711, chain 0 711 (r24)
   ==============================================  ==============================  ============
