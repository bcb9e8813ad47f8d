Run r38: area measures on release 1.3's outline
================================================

Release 1.3's final layout (run r36) holds 847,129 um2 of standard cells,
and release 1.4 aims at 762,000 um2, 10% less. ``make area-report`` on
r36's database split the area by kind and stage (doc/plan.rst, Area of
release 1.4): flip-flops 424,270 um2, logic 286,506, repair buffers 49,831,
clock tree 48,225, ties 18,775, spares 11,797, hold cells 4,471.

Each trial below ran the whole flow, or the stages after the one it
changes, on release 1.3's outline (3,139.20 x 1,961.82 um) with 4 threads,
in about 3.5 minutes. Area is the placed standard-cell area at the global
route; slack is the ECO stage's worst, setup at 120 MHz and hold over every
mode. None of the trials was committed as it stood; the kept measures went
into commits 62d92da and 8c0c5a7.

Synthesis and clock tree alone
------------------------------

The register file's change (commit 62d92da) took synthesis from 2,748,393
to 2,708,072 um2 with the macros (39,416 to 37,957 cells, 6,681 to 6,041
registers). Synthesis at high effort rated itself 0.1% worse and kept the
medium build; the area goal gave 2,707,574 um2.

The clock-tree stage alone, on r36's placement, with each cluster span and
slew aim:

.. table:: Clock tree on r36's placement

   ======================  ===============  ===============  ===================
   Setting                 core_clk         Leaf fanout      Area after the
                           buffers          (mode)           stage (um2)
   ======================  ===============  ===============  ===================
   span 60 um (r36)        2,677            3                839,015
   span 100 um             1,839            5                828,210
   span 150 um             1,356            8                821,537
   span 250 um             1,249            8                818,202
   slew aim 0.15 ns        2,565            4                not read
   slew aim 0.25 ns        2,504            4                not read
   slew aim 0.35 ns        2,600            4                not read
   ======================  ===============  ===============  ===================

The slew aim hardly changes the clusters, which the 60 um span had kept to
3 registers: the registers stand among the logic at the channel's density
of 0.41.

Whole-flow trials
-----------------

.. table:: Trials on release 1.3's outline

   =====  ===============================================  =========  ===============  ==========
   Trial  Change                                           Area       Setup 120 MHz /  Global
                                                           (um2)      hold (ns)        route
   =====  ===============================================  =========  ===============  ==========
   e1     register file, span 150 um, ties in 60 um bins   771,584    0.182 / 0.065    clean
   e2     e1, setup repair margin 0.4 ns                   774,308    0.229 / 0.092    clean
   e3     e1, timing-driven placement keeps no buffer      780,840    0.167 / 0.065    clean
   e4     e1, ties in 45 um bins                           777,086    0.233 / 0.073    clean
   e5     e1, placement density 0.5                        771,966    0.135 / 0.060    clean
   e6     e1, placement density 0.6                        stopped    not run          1 track
   e7     e1, repair spends slack for area                 775,304    0.105 / 0.059    clean
   t60    e1, ties grown by distance in each bin           769,835    not run          clean
   t90    t60 in 90 um bins                                777,723    not run          clean
   m45    t60 in 45 um bins, macro pins share ties         779,132    0.094 / 0.098    clean
   m60    t60, macro pins share ties                       773,143    0.181 / 0.037    clean
   c1     t60, span 250 um                                 769,600    0.163 / 0.059    clean
   c2     c1, sg13g2_buf_2 in the tree                     775,919    0.117 / 0.068    clean
   =====  ===============================================  =========  ===============  ==========

Trial c1 ended at 770,162 um2 after the ECO stage, 9.1% under r36. Its
areas by kind against r36: clock tree 25,705 um2 against 48,225, ties down
by a third, repair buffers and logic about the same, flip-flops 383,628
against 424,270.

Diagnosis
---------

* The placement's repair buffers (5,600 cells) sit mostly on long nets:
  the line buffer's shared buses to eight macros (1,247 buffers), the
  register file's selects, the scan enable and reset trees. They follow
  the slew, load and fanout limits, not the setup margin, so e2, e3 and e7
  gave nothing back, and e3 lost 9,300 um2 to later repairs.
* The repair gives each macro pin a tie of its own: sharing ties along the
  macros' edges (m45, m60) made it add 978 ties again.
* The span of 250 um and the ties grown by distance are worth about 24,000
  um2 together, the register file's change 49,600 um2. The rest of the
  goal, 8,000 um2, needs the mapper's change, which the plan leaves for a
  later release.

Not checked in these trials: sign-off, the route margin and the SRAM read's
lead, which run r39 took up in the new outline.
