Run r24: release 1.1, the gyro lag bound as a metal-only ECO
============================================================

Release 1.1 bounds the wait for a gyro stream whose beats keep coming while
its time lags the rows (review item DR-25). The specification gives the
rule (the plan's lagging stream section), and a reviewer who had no part in
it read it against the gyro timeout's review items before the RTL was
written (DR-35 to DR-39). The change is made on the routed database of
release 1.0.1 with spare cells and new wiring, every base cell in its place.
This record covers the trials that shaped it and the sign-off of commit
aecc0f7 from a clean clone with an empty ``build/``:

.. code-block:: text

   make -j2 signoff THREADS=4 SIGNOFF_ARGS="-j 6" ECO_SIGNOFF_ARGS="--record -j 6"

Rule variants
-------------

Two variants of the counter's clear were tried in a copy of the RTL against
the existing runs before the review. Clearing the count at the start of
every lag wait delayed the first fallback of a stopped stream
(``gyro_ahead_stop``: the waiting row left 17,161 cycles after the last
beat, over the bench's 16,650). Letting the fallback win over every beat
failed ``gyro_reset_held``, where the first beat after a gyro reset came in
the cycles in which the flag was still high. The variant that was kept
clears the count only at a lag wait's first beat, and at the end of a lag
wait that saw a beat. With it and the review's fixes, every existing run and
probe passes with its assertions unchanged.

Patch
-----

``make eco-patch`` synthesizes the patched RTL in a copy of the sources and
compares it with the released netlist by simulation of 65,536 register
states (``scripts/eco_patch.py find``). Of 6,746 compare points, 85 differ:
the 15 bits of the gyro wait counter, the integrator's 64 beat registers and
6 bits of the gyro FIFO's read pointer. One register is new. Two rewirings
cover them: three loads of the counter's clear net (``u_frame_control._0688_``)
and the one load of the integrator's beat-taking enable
(``u_gyro_integrator._0097_``, through ``rebuffer6366``). The patch logic is
mapped onto the spare cells' types (17 gates and one flip-flop) and put on
the nearest free spares of eight groups, with five spare buffers (below).

.. table:: Spares that carry the patch, with the base nets that they tap and the distance to each net's nearest pin

   =====  ===========================  ==============================================================
   Group  Spares                       Base nets tapped
   =====  ===========================  ==============================================================
   g00    flop, aoi21, nand2, inv,     ``_1372_`` 376 um, ``u_config_decoder.shadow[104]`` 12 um
          buf
   g01    inv, aoi21, nand2            ``u_gyro_integrator._0097_`` 65 um, ``net16927`` 185 um,
                                       ``u_frame_control.gyro_wait_count[14]`` 280 um
   g02    nand2, buf                   ``u_gyro_integrator._0145_`` 81 um, ``u_frame_control._0234_``
                                       51 um, ``u_frame_control._0208_`` 55 um
   g03    aoi21, buf                   ``net3831`` (``pixel_in_tready``) 150 um,
                                       ``u_pixel_input.in_frame`` 120 um
   g04    aoi21, buf                   none
   g08    aoi21, nand2, buf            ``_1372_`` 242 um, ``u_config_decoder._0018_`` 82 um,
                                       ``u_frame_control._0692_`` 319 um
   g72    inv, nor2, nand2             ``u_frame_control.gyro_wait_count[14]`` 99 um
   g78    inv, nand2, nor2             ``u_gyro_integrator._0210_`` 24 um
   =====  ===========================  ==============================================================

``scripts/eco_patch.py`` writes the whole list, pin by pin, to
``build/rsc_top_eco/patch/spares.tsv``.

The flip-flop (``spare_g00_flop``) keeps its clock from the tree, takes
``RESET_B`` from a tie-high net with the core reset through D, and joins
``core_clk`` chain 0 between ``u_config_decoder.shadow[104]`` and
``shadow[105]``, which becomes 711 flip-flops long.

Route
-----

The ECO stage (``make eco``, run `r23 <r23_metal_eco_trial.rst>`_) routes
the touched nets with every other net held. Three trials decided its
settings:

.. table:: Route trials of release 1.1

   =====  =================================  =============================================  ==========================
   Trial  Setting                            Result                                         Decision
   =====  =================================  =============================================  ==========================
   a      new wiring on Metal2 and Metal3    1 track over capacity in the 20 um channel     allow more layers
                                             between SRAM banks 1 and 3, crossed by the
                                             net from ``pixel_in_tready``
   b      Metal2 to Metal4                   global route clean; detailed route stops:      route again the nets that
                                             5 pins without an access point (DRT-0073),     lost a pin
                                             shut in by stubs of the nets that left them
   c      as b, nets that lost a pin routed  routed clean; setup -1.028 ns at the slow      buffer the long nets
          again                              corner into ``spare_g00_flop``
   d      long nets buffered, Metal2 to      routed clean; setup 1.049 ns                   kept
          Metal5
   =====  =================================  =============================================  ==========================

In trial c, eight smallest spare gates in a row carried the path from the
integrator's pose window into the new flip-flop, and one of them drove
0.141 pF across the south SRAM row:

.. code-block:: text

   u_gyro_integrator._4316_/Y (sg13g2_xnor2_1)    0.6208    5.0754
   spare_g02_nand2/Y (sg13g2_nand2_1)             0.5567    5.6321
   spare_g03_aoi21/Y (sg13g2_a21oi_1)   0.1410 pF  1.5797    7.2119   slew 1.815
   spare_g72_nand2/Y (sg13g2_nand2_1)             1.3991    8.6110
   ...
   spare_g00_flop/D                                         12.0382
   slack (VIOLATED)                                         -1.0283

A net of the patch that reaches further than 400 um now gets a spare buffer
beside its driver, or beside the base net that it taps. Five buffers went
in, and the patch's worst endpoint then had 1.269 ns of slack, the counter's
bits 1.975 ns and the FIFO's read pointer 1.926 ns, on the patched layout's
own max-RC parasitics. A jog in the same channel then overflowed one track
with Metal4 as the top, so new wiring may take Metal5, which the router
already taps on the fallback flag's net.

The final route ends with no overflow, no antenna violation, open or router
marker. 53 nets changed: 23 new, the two rewired nets, the tie nets of the
spares used, the scan link and the base nets that gained a load. Wiring
changed on Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2
and TopMetal2 are as released, and the ECO's ``[frozen]`` table holds them.

Sign-off
--------

``make -j2 signoff`` built both releases and ran the two configurations
side by side, each followed by its own scripts, in 51 min 3 s of wall time.
Both gave SIGNOFF PASS, and every script of the project passed.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  slack        45 of 45 items passed, 289 s
   PASS  mutants      2 of 2 items passed, 2005 s
   PASS  drc          3 of 3 items passed, 2738 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 23 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsc_top_eco: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS rsc_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.0.1's configuration read the final DEF of sha256 a16f2902 and
gave every recorded figure of run r21. The ECO's frozen check found the
placement, base layers, ports, pins, pin order, outline, clock tree and the
four top layers as released, with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 53.

.. table:: Release 1.1 (rsc_top_eco) against run r21

   =====================================  ==========  ===========  =======================================
   Figure                                 r21         r24          Cause
   =====================================  ==========  ===========  =======================================
   Setup slack, slow corner (func)        1.064 ns    1.064 ns     worst path unchanged (SRAM to register)
   Setup slack, shift                     3.401 ns    3.401 ns     unchanged
   Hold slack, fast corner                0.104 ns    0.106 ns     not traced; the patch adds a load to
                                                                   15 base nets
   Clock skew at the registers, slow      0.291 ns    0.271 ns     not traced; the spare flip-flop is a
                                                                   register on the tree now
   Synthesized cells                      43,494      43,482       synthesis of the patched RTL
   Registers                              6,672       6,673        ``lag_beat_seen``
   Placed cells                           54,886      54,886       metal-only change
   Wire length                            4,561,588   4,570,565    the patch's 53 nets: 473 um on
                                          um          um           Metal2, 1,605 on Metal3, 4,548 on
                                                                   Metal4, 2,350 on Metal5
   Vias                                   415,779     415,950      +171
   Power, workload                        63.364 mW   63.379 mW    switching on the patch's wires
   Static IR drop                         3.591 mV    3.594 mV     as power
   Coverage, lines and branches           99.18%,     99.18%,      the new lines reached
                                          98.90%      98.91%
   Mutants caught, all                    28 of 30    27 of 30     a new draw; one survivor in the new
                                                                   logic (below)
   Mutants caught, control                20 of 20    20 of 20
   DRC, LVS                               0, clean    0, clean
   =====================================  ==========  ===========  =======================================

The timing report by group (``make eco-timing-report``) on the patched
layout's max-RC and min-RC SPEFs moves only where the patch joins: the worst
core_clk register-to-register setup path is now the patch's, from
``u_gyro_integrator.groups_written[1]`` through the pose window's compare
into ``spare_g00_flop`` at 1.269 ns (1.476 ns in r21, on a reciprocal path),
and the reset path into the gyro FIFO's synchronizer lost 0.094 ns (5.564
ns). Every other group moves by less than 0.03 ns, and the design's worst
setup path stays the SRAM read into bank 0's capture registers.

The project's scripts on the patched layout passed: the 12 bench runs and
four probes on the patched copy (the lag probe: first pose write at most
16,400 cycles after its reference, against a bound of 16,401; after a lag
fallback every waiting pose within 93 cycles), the four-state check, the
array-bound proof, the proof of the beat against the flag, both proofs of
``eco-equiv-final`` (2,600 and 22,619 compare points), the scan shift of all
ten chains with chain 0 at 711, the floorplan and scan check, the TopMetal2
check, the dead-register check (6,673 live registers and 80 spare), the
clock report, the views with the model check (440 figures, worst
difference 16.3 ps) and the comparison that refuses a moved held net.

Mutant survivor
---------------

The draw on the patched RTL caught 27 of 30 (the bar is 26) and all 20
control mutants. Two survivors are those of r21. The third is in the new
logic: ``'!wait_over' inverted, in the logic of u_frame_control.wait_clear``,
so that the end of a lag wait clears the count only once it has run out.
Every later lag fallback then waits for the whole timeout again, but the
poses and the output stay those of the model, and only the lag probe, which
sign-off does not run, measured the waits. The lag runs of the bench now
fail when a second gap between output beats exceeds 8,192 cycles (commit
76a1d3d). Planted as the fault ``lag_clear_when_over``, the mutant fails
``gyro_lag_still`` at its second lag group (a gap of 16,395 cycles), and
without it each lag run has one gap, of 17,045 to 28,894 cycles. A
sign-off run of the bench, coverage, mutants and faults on that commit
(own output folder) then caught 28 of 30 mutants, the one in the new logic
among them, and all 20 control mutants. The sign-off bench check runs the
design's twelve runs alone, not the extra bench of the lag runs, so the
fault of that mutant is planted with the lag probe's command, which the
lag runs' new check fails (7 of 7 faults caught).

Not checked
-----------

What run r21 leaves unchecked holds here. In addition: the direct proof of
the routed patched netlist against the patched RTL gave no answer (the
tools README), so the equivalence rests on the two proofs above; no run
stalls the output for long with the gyro ahead (DR-35), stops the stream
inside a lag wait (DR-36), or brings a lagging stream back to normal timing
(DR-37); and a row's wait broken by more than one lag wait (DR-38) is not
run.
