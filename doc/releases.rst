Releases
========

``rsc_top`` has had eleven releases. The first five kept the outline that
was frozen with release 1.0's RTL, and release 1.4 derives a smaller one
from its own area, which releases 1.4.1 to 1.6.2 keep. Each was signed off from a clean clone with an empty ``build/``,
and its release commit then went through sign-off's release bars, under
which nothing may be open and every recorded figure is compared with the
sign-off run's record.

.. table:: Releases

   =======  ========  ======  ========  ============  ===================================================
   Release  Commit    Tag     Sign-off  Release bars  Change
   =======  ========  ======  ========  ============  ===================================================
   1.0      d2cca15   v1.0    r14       r15           first release
   1.0.1    6795879   v1.0.1  r21       r22           spare cells, the ECO stage's route and hold repair,
                                                      models at the sign-off RC corners
   1.1      051a838   v1.1    r24       r25           gyro lag bound, as a metal-only ECO of 1.0.1
   1.2      19d4029   v1.2    r28       r29           clock gates and held SRAM words, half the power
   1.3      28895a6   v1.3    r36       r37           the 120 MHz grade
   1.4      6149921   v1.4    r46       r47           area recovery and a smaller outline
   1.4.1    121b154   v1.4.1  r49       r51           the dense tiles spread, for the route margin
   1.5      77716cc   v1.5    r57       r59           a clock tree laid out from the floorplan
   1.6      1c489f6   v1.6    r64       not run       gyro lag rules for queued samples and gyro resets,
                                                      test multiplexers above the south mouth
   1.6.1    9f6aad5   v1.6.1  r68       not run       gyro wait count cleared at a gyro restart in the lag
                                                      state, register file region
   1.6.2    971f28a   v1.6.2  r72       not run       a held gyro wait count cleared at a gyro restart after
                                                      a covering beat, the south band's east end kept clear
   =======  ========  ======  ========  ============  ===================================================

You build an earlier release from its commit, with the commands that the
README gives, because a release's tag does not travel with a clone.

Release 1.6.2
-------------

Release 1.6.2 mends a gyro reset that comes after a covering beat. A
covering beat ends the state that follows a lag fallback, but the gyro
wait count stays at its limit until the next beat. A gyro reset in that
window found ``lag_beat_seen`` low, so the restart left the count at its
limit, and the new stream's first rows fell back until its first beat. The
new register ``lag_count_held`` marks a count that reached the timeout
while the note was set, until the count next clears, and the restart also
clears the count while it is set (`the specification <plan.rst>`_,
"Lagging stream", review item LR-9). A count that reached the timeout with
no lag note, as for a stopped stream, still runs on over a restart. The
stream testbench's case ``gyro_reset_covered`` resets the gyro between the
covering beat and the next beat; on release 1.6.1's RTL 6,096 of frame 1's
6,336 pixels are wrong at both periods, on release 1.6.2's none. Case
``gyro_reset_cleared`` puts one more beat before the reset, and the
testbench's restart rules then require the count to run on. The
specification also states that after a lag fallback the integrator takes a
beat only at an open group, so a beat that comes in the middle of a frame
at the full rate may not be taken before the frame's last group.

The new netlist's placement put 1,094 solver cells at the south band's east
end, which reaches the channel only through the slot between the east
pair, and the global route after timing repair ran 2 tracks over there
(run r69). The band is now kept clear from 200 um west of that slot to the
keep-out. The clock tree's climb for each SRAM read clock judges its nets
with the shortest delay cell, as every kept setting has one, since bank 4's
read clock had come out 0.299 ns before the registers' mean. The ECO's load
repair keeps every flip-flop at the scan cell and buffers its output
instead, after it had sized one up in run r71.

From a clean clone of commit 971f28a with an empty ``build/`` and the locked
files beside it, ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record -j 6"``
gave SIGNOFF PASS for the 100 MHz configuration, and the 120 MHz
configuration, started by hand in the same clone beside it, gave SIGNOFF
PASS as well (run r72), final DEF 49f8d3b7. Against release 1.6.1 (run r68):

* Setup at the slow corner 1.071 ns in memory test (0.654 ns), 1.885 ns in
  func (1.756 ns), 3.387 ns in shift (3.588 ns) and 0.218 ns at 120 MHz
  (0.089 ns); hold 0.069 ns (0.064 ns).
* Power 29.96 and 35.93 mW (30.73 and 36.86 mW); static IR drop 3.46 mV
  at 100 MHz (3.71 mV).
* Sign-off's clock skew 0.378 ns (0.336 ns).
* Placed standard cells 791,730 um2 (789,620 um2), 38,068 cells synthesized
  (37,995).

Memory test's setup is back over release 1.5's aim of 0.9 ns and the
120 MHz grade's over release 1.4.1's 0.174 ns, so both leave
``signoff/pending``. The release bars were not run for release 1.6.2.

Release 1.6.1
-------------

Release 1.6.1 mends the last part of the lag state that outlived a gyro
reset. After a lag fallback the gyro wait count stayed at its limit across
the integrator's restart, because the lag note had kept the old stream's
beats from clearing it, so every pose that the new stream's first rows
waited for fell back at once until its first beat. The restart now clears
the count as well while ``lag_beat_seen`` is set (`the specification
<plan.rst>`_, "Lagging stream", review item LR-4). Streams with no lag
state keep release 1.6's timing. The stream testbench's case
``gyro_reset_late`` offers the new stream's first beat about 3,600 cycles
after frame 1's rows wait for it; on release 1.6's RTL 5,633 of that
frame's 5,920 pixels are wrong, on release 1.6.1's none (run r66). A
checker in the stream testbench holds the restart's register rules, since
the fault ``lag_kept_over_restart`` no longer changes a pixel (run r67). The
specification also states the throughput limit on a group's gyro beats,
``(W - 88) / 6`` (run r65), and that the sender's rules need rows shorter
than 1.6 ms.

The new netlist's placement put the register file at the channel's west
end and part of it in the south band, and the ECO's route then ran over
in a slot between paired macros (run r66). The register file now stands in
a region in the middle of the channel, and the global route stage repairs
the loads once more on its final routes.

From a clean clone of commit 9f6aad5 with an empty ``build/`` and the locked
files beside it, ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record -j 6"``
gave SIGNOFF PASS for the 100 MHz configuration, and the 120 MHz
configuration, started by hand in the same clone beside it, gave SIGNOFF
PASS as well (run r68), final DEF 6a9420af. Run r67 before it, on commit
1d91b2b and the same layout, had failed the fault check alone. Against
release 1.6 (run r64):

* Setup at the slow corner 0.654 ns in memory test (1.210 ns), 1.756 ns
  in func (1.897 ns), 3.588 ns in shift (3.433 ns) and 0.089 ns at
  120 MHz (0.230 ns); hold 0.064 ns (0.071 ns).
* Power 30.73 and 36.86 mW (29.48 and 35.35 mW); static IR drop 3.71 mV
  at 100 MHz (2.91 mV).
* Sign-off's clock skew 0.336 ns (0.279 ns).
* Placed standard cells 789,620 um2 (778,951 um2), 37,995 cells
  synthesized (38,031).

Memory test's setup falls under release 1.5's aim of 0.9 ns and the
120 MHz grade's under release 1.4.1's 0.174 ns; both stand in
``signoff/pending``. The release bars were not run for release 1.6.1.

Release 1.6
-----------

Release 1.6 mends two gyro streams within the sender's rules that made
whole frames fall back in release 1.5, and lays the design out again. A
queue of samples that built while the integrator could take no beat
(between frames, or behind an output stall) outlasted the gyro timeout in
the lag wait at the next frame's start, and the state that follows a lag
fallback survived a gyro reset. The integrator now notes such a backlog,
and a backlog's beat taken six cycles after the one before, whose
predecessor carries more than 3/64 of a row time, clears the count in a
lag wait; its restart at a gyro reset clears ``lag_beat_seen`` (`the
specification <plan.rst>`_, "Lagging stream"). The sender's rule on beat
length is new: a beat spans more than a sixteenth of a row time. A new
testbench beside the locked one reproduces both cases and passes on the
mended RTL (run r60), and a review of the changed rules gave items LQ-1,
LQ-2 and LR-1 to LR-8 (``design_review.rst``).

The new netlist overflowed the global route at the slots between paired
south macros, where the test ports' wires climbed. Port A's test
multiplexers and port B's test gates now stand above the south mouth, and
every SRAM read clock keeps a delay cell so that the ECO's trim can delay
it on the routed wires (run r62). The final stage's slack table is timed
on parasitics from the open extractor, as sign-off's are, and agrees with
sign-off's within a picosecond where it read 60 ps under (run r61).

From a clean clone of commit 1c489f6 with an empty ``build/`` and the
locked files beside it, ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record
-j 8"`` gave SIGNOFF PASS for the 100 MHz configuration, and the 120 MHz
configuration, started by hand in the same clone beside it to finish within
the session, gave SIGNOFF PASS as well (run r64), final DEF da72d7dd. Run
r63 before it, on commit 9cbdae6, had failed the fault check alone, because
the gate proof's base lacked the new function. Against release 1.5 (run
r57):

* Setup at the slow corner 1.210 ns in memory test (0.933 ns), 1.897 ns
  in func (1.926 ns) and 0.230 ns at 120 MHz (0.259 ns); hold 0.071 ns
  (0.033 ns).
* Power 29.48 and 35.35 mW (30.22 and 36.24 mW); the clock tree 8.39 mW at
  100 MHz (9.03 mW); static IR drop 2.91 and 3.50 mV.
* Sign-off's clock skew 0.279 ns (0.343 ns); the registers' skew without
  the capture registers 0.214 ns (0.267 ns), still over the 0.20 ns aim.
* Placed standard cells 778,951 um2 (777,476 um2), 215 hold cells (51).
* 518 of 2,171 memory-test port nets over 0.35 ns of slew, up to 1.164 ns
  (561 of 2,087, up to 1.582 ns, on release 1.5's layout).

The release bars were not run for release 1.6.

Release 1.5
-----------

Release 1.5 lays out the ``core_clk`` tree from the floorplan (`the
specification <plan.rst>`_, "Clock tree"), so that its structure follows
from the strips and the register count and stays when the placement
moves. The function, the frozen RTL, the locked bench, the pins by name,
side and order, the outline, the eight SRAMs, both speed grades and the
power goals are release 1.4.1's. The trunk runs from a root at the pin to
four hub buffers at the mouth of the south gap and on to twelve column
taps of at most 512 registers; every clock gate is copied into the columns
of its registers, at most 64 a copy, and the builder builds only the
trees below the taps and gates. The plan was reviewed before the tree
landed (``design_review.rst``, items CT-1 to CT-11). Runs r52 and r55
built it in two rounds, run r56 traced the memory-test port paths, and run
r53 traced the flow's shift setup against sign-off's.

From a clean clone of commit 77716cc with an empty ``build/`` and the
locked files beside it, ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record
-j 6"`` gave SIGNOFF PASS for both configurations (run r57), final DEF
a285716d. Against release 1.4.1 (run r49):

* ``core_clk``'s mean register arrival at the slow corner is 1.637 ns
  against 2.493 ns on the same parasitics, 7 to 9 levels against 12 to 15,
  and the insertion table of the hand-off views gives 1.527 ns against
  2.330 ns. The same trunk on release 1.4's placement has the same levels
  and a mean within 0.04 ns.
* Setup at 120 MHz 0.259 ns (0.174 ns); memory test's setup at 100 MHz
  0.933 ns (0.614 ns); hold 0.033 ns (0.087 ns).
* Power 30.22 and 36.24 mW (28.96 and 34.73 mW); the clock tree draws
  9.03 mW at 100 MHz (7.95 mW), the registers' clock pins 12.24 mW as
  before.
* Placed standard cells 777,476 um2 (774,879 um2), 51 hold cells (480).
* Sign-off's clock skew 0.343 ns (0.330 ns); the registers' skew without
  the capture registers 0.267 ns at the slow corner (0.256 ns).

The skew, the clock tree's power and the slew on the memory-test port nets
miss the release's aims after the measures that runs r55 and r56 record,
and stand in ``signoff/pending`` with their causes. The commits after
77716cc change only the project's checks and the documents: the final
stage's slack table is timed by the open timer that sign-off runs, since
the layout tool reads a port budget's reference register at its early
clock for setup (runs r53 and r54), and the final equivalence proof folds
the gate copies back into their gates after checking their enables, since
the proof had found no partner for them within its budget.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 with one change to the placement stage
(commit 3613df2). Before its repairs it pads every movable cell of a 72 um
tile denser in signal pins than the one at the 90th percentile, which sets
the global route's row cuts, with two free sites either side, and
legalizes (``flow/pin_density.tcl``). In release 1.4's layout the route
margin's one edge over capacity stood in such a tile, next to the die's
densest, among the resampler's, the line buffer's and the mapper's cells
above bank 5. Run r48 traced the cause and tried the spread in five ways
at the global route; the plan (`the specification <plan.rst>`_, "Routing")
gives the rule.

From a clean clone of commit 3613df2 with an empty ``build/`` and the
locked files beside it, ``make -k signoff THREADS=4 SIGNOFF_ARGS="--record
-j 8"`` gave SIGNOFF PASS for both configurations in 1 h 40 min, with
every goal met but the placed area's and every script of the project
passing, the route margin among them (run r49). Against release 1.4 (run
r46):

* The global route passes with every capacity cut 5% and 8% deeper (1
  track over at 5% before), and first overflows at 10%, by 1 track in the
  north gap's rows, as release 1.3's did.
* Setup at 120 MHz 0.174 ns (0.164 ns); memory test's setup at 100 MHz
  0.614 ns (0.683 ns); hold 0.087 ns as before.
* Placed standard cells 774,879 um2 (775,518 um2), 480 hold cells (557).
* The tree builder made a deeper ``core_clk`` tree for the spread
  placement: 12 to 15 levels against 10 to 12, the registers' mean clock
  arrival 2.403 ns at the slow corner against 2.016 ns. Power rose to
  28.96 and 34.73 mW (28.75 and 34.47 mW), 0.19 mW of it in the clock tree
  at 100 MHz.
* Static IR drop 2.38 and 2.85 mV (5.27 and 6.32 mV).

The function, the pins, the outline, the views' interfaces and the modes
are release 1.4's; the timing models carry the new insertion delays.

The release commit 121b154 adds r49's records and the documents. From a
clean clone of it, ``make -k signoff THREADS=4 SIGNOFF_ARGS="--release -j
8"`` passed the release bars in both configurations in 63 min 53 s, with
record 17 of 17 each, r49's final DEF (sha256 bfdb2382) and every project
script passing (run r51). Run r50, the same command before it, was ended
by a restart of the machine during the 120 MHz configuration's checks and
is not counted. CI passed on commit 121b154 in 634 s.

Release 1.4
-----------

Release 1.4 keeps the function, the locked bench, both speed grades, the
pins by name, side and order, the eight SRAMs and the power goals, and
recovers standard-cell area, so that the outline that the 52% rule gives
shrinks with it. The plan (`the specification <plan.rst>`_, "Area of
release 1.4") weighed each measure before it landed, and a review of that
plan came first (review items DR-55 to DR-64). The release changes the
following:

* RTL (``rtl/pose_file.sv``). Each register-file entry stores five of the
  eight coefficients, since the integrator always writes h00 and h11 as
  1.0 and h01 as sat16(-h10); the read ports form those three. The file
  falls from 5,388 to 4,021 cells at synthesis and the design from 6,681
  to 6,041 registers (37,957 cells). ``make pose-file-proof`` compares the
  file with release 1.3's, and ``make gate-equiv`` now proves the four
  other gated units.
* Clock tree. Sink clusters span up to 250 um, so that leaves drive 5 to 8
  registers; the tree holds 1,269 cells against 2,914 (run r36). The
  ECO stage trims the SRAM read clocks' and the capture buffers' sizes on
  extracted wires, within a slew of 0.22 ns at the slow corner, and every
  clock gate stands at the median of its registers.
* Ties serve up to 8 nearby pins, grown by distance within 60 um bins.
* Outline. 3,096.96 x 1,935.36 um (5,993,733 um2) from 770,000 um2 of
  placed cells at 52%, against 3,139.20 x 1,961.82 um. The straps are placed
  from the outline, the south gap has no rows, the gap's mouths reach 60 um
  and the lanes beside the south mouth are nine cell rows high. The pins
  keep release 1.3's order along each edge.
* Delay cells drive four loads at most in every stage, and every stage
  checks every delay cell.
* The final stage needs 0.05 ns of setup in every mode, and the ports'
  buffers are ``sg13g2_buf_4``.

The placed standard cells take 775,518 um2 (run r46), 8.5% under release 1.3's
847,129 um2. The goal of 10% (762,000 um2) is missed; the cause and the
measure that would reach it stand in ``signoff/pending`` (``area_recovery``).

From a clean clone of commit 86a4447 with an empty ``build/`` and the locked
files beside it, ``make signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"``
gave SIGNOFF PASS for both configurations in 1 h 49 min, with every goal
met but the placed area's (28.75 mW against 33.6 mW at 100 MHz, 34.47 mW
against 40.3 mW at 120 MHz, the die at 5,993,733 um2), and every script of
the project passing but the route margin, which ends 1 track over with
every cut 5% deeper (run r46, ``signoff/pending``, ``route_margin``).
Commit 6149921, tagged ``v1.4``, adds r46's records and the documents, and
changes no design, constraint or layout file. It passed sign-off's release
bars in both configurations from a clean clone with the locked files
compared, every recorded figure equal to r46's and the same final DEF
(sha256 21b09efa), in 70 min 13 s; the route margin failed there as in r46
and every other script passed (run r47). CI (``make ci``) passed from a
clean clone of 6149921 with an empty home folder in 763 s.

Release 1.3
-----------

Release 1.3 adds a speed grade at which ``core_clk`` runs at 120 MHz
(8.333 ns), for 120 Mpx/s, in the same outline, pins and function. One
layout is signed off at both grades. ``signoff/rsc_top.toml`` holds the
specification's 100 MHz limits and ``signoff/rsc_top_120.toml`` the 120 MHz
grade's, with ``core_clk`` at 8.333 ns in the functional mode and every
bench run at that period. The plan (`the specification <plan.rst>`_,
"Speed grade of 120 MHz") gave each failing class of paths its budget at
8.333 ns before the RTL changed, and its review came first (review items
DR-48 to DR-54).

The release changes the following:

* RTL (``rtl/line_buffer.sv``). Port A's functional and memory-test pins
  share one bus, and port B's memory-test inputs and ``mbist_sel`` are ANDed
  with ``mbist_en``, so that no functional path starts at a memory-test
  port. The worst path of release 1.2 ran from ``mbist_sel[2]`` into
  ``u_line_buffer.mbist_capture[4]``. The solver loop keeps its 12 cycles
  and its bound of 14.
* Synthesis builds the reciprocals' multipliers 0.6 ns under the period,
  by a constraint that no sign-off mode reads (``constraints/synth.sdc``).
* Clock tree. Each SRAM's read clock pins lead the registers' mean by
  0.35 to 0.42 ns, within sign-off's 0.5 ns for macros on port paths, and
  each bank's capture registers stand at their data pins on leaves 0.15 ns
  past the mean, so the SRAM read fits the shorter period.
* Route margin at the south mouth of the middle gap. The mouth reaches
  150 um into the channel and 60 um into the gap, lanes of wires alone run
  along the strip's edges beside it, the south ends of the gap and the
  slots hold no cells, and every constant pin gets a tie cell near it in
  place of a tie tree across the die. The global route passes with every
  capacity cut 5% deeper (``make route-margin``, run r36) and 8% deeper
  (run r34). Release 1.2's overflowed at 2%.
* Hold repair keeps 0.025 ns in place of 0.10 ns, twice release 1.2's
  12 ps between the flow's hold and sign-off's. It needs 461 hold cells
  against 2,245.
* The metal-only ECO takes spare flip-flops behind their gates (run r35),
  and a functional trial change meets timing at both grades on the new
  layout.

From a clean clone of commit 2c53033 with an empty ``build/``, ``make
signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"`` gave SIGNOFF PASS for both
configurations, with the power goals met (31.31 mW against 33.6 mW at
100 MHz, 37.55 mW against 40.3 mW at 120 MHz), and every script of the
project passed (run r36). Commit 28895a6, tagged ``v1.3``, adds r36's
records, the documents and the power split of both grades, and changes no
design, constraint or layout file. It passed sign-off's release bars in both
configurations from a clean clone with the locked files compared, every
recorded figure equal to r36's and the same final DEF (sha256 5f44011e), in
52 min 42 s (run r37).

The commits after it add r37's record and the README's status, make a bare
``make`` build everything (it built nothing before, because a phony rule
stood first), and move the flow's four copies of the router's
congestion-summary parse into ``flow/route_overflow.tcl``. Rebuilt from the
global route, that gives the same final DEF (5f44011e), and ``make
route-margin`` still fails with every cut 10% deeper. No design or
constraint file changed, and no sign-off ran after r37. The commits after
dfc80e9, up to 657b373, change the README alone. CI (``make ci``) passes
from a clean clone with an empty home folder, at 28895a6 in 638 s and at
dfc80e9, after the changes above, in 615 s.

``signoff/pending`` holds two rows of the project's own, which fail no
check of sign-off: the clock gates that stand far from their registers, and
the bench's time over sign-off's guidance of 40 s.

Targets and results
^^^^^^^^^^^^^^^^^^^

Every target of the specification and every locked limit in the table is
met at both grades in run r36, with both power goals, and again under the
release bars in run r37.

.. list-table:: Targets against results, releases 1.3 and 1.2
   :header-rows: 1
   :widths: 22 26 26 26

   * - Target (specification)
     - Release 1.3 at 100 MHz, run r36
     - Release 1.3 at 120 MHz, run r36
     - Release 1.2, run r28
   * - Clock, slow corner, 5% OCV, 0.3 ns setup uncertainty
     - ``core_clk`` 10 ns. Setup slack 0.967 ns (mbist), 1.836 ns (func), 3.334 ns (shift at 25 MHz)
     - ``core_clk`` 8.333 ns. 0.169 ns (func), 0.967 ns (mbist at 10 ns), 3.334 ns (shift)
     - 10 ns. 0.243 ns (func, mbist), 4.018 ns (shift)
   * - Hold at the fast corner, 50 ps uncertainty
     - 0.064 ns
     - 0.064 ns
     - 0.138 ns
   * - Port budgets: pixel in 4.0 ns, pixel out 5.5 ns, gyro 9.0 ns, BIST 5.0 ns, scan 16 ns
     - met in every mode and corner (sign-off ``sdc``, ``constrained``, ``slack``)
     - met, with the same budgets in ns
     - met
   * - Slew, load and fanout limits
     - met (sign-off ``electrical``, 28 of 28)
     - met (28 of 28)
     - met
   * - Power of the workload, at most 33.6 mW at 100 MHz and 40.3 mW at 120 MHz (release 1.3's goals)
     - **31.31 mW** (clock tree 10.12 mW, SRAMs 3.32 mW)
     - **37.55 mW** (clock tree 12.13 mW, SRAMs 3.99 mW)
     - 30.53 mW (goal 53.9)
   * - One output pixel per cycle sustained (at least 0.999)
     - 1.000 over the workload's last frame
     - 1.000
     - 1.000
   * - Gyro timeout of a stopped stream: no fallback from a sender within its limits, first fallback 16,386 cycles after the FIFO last held a beat
     - 0 fallbacks in ``counter_wrap``, each stop's first fallback at 16,386 in ``gyro_ahead_stop`` (``make fallback-probe``, at 10 and 8.333 ns)
     - the same cycle counts, 136.5 us at 120 MHz. The microsecond rules rest on the plan's arithmetic (DR-51)
     - the same at 10 ns
   * - Lagging gyro stream: the waiting pose falls back within 16,386 cycles of its lag wait's reference beat, later ones at once
     - the seven extra-bench runs equal the model, bound held (``make lag-probe``, at both periods)
     - the same
     - the same at 10 ns
   * - Register-file read port and solver loop of 14 cycles at most
     - assertions in every bench run, probe 0 errors, loop 12 cycles
     - the same at 8.333 ns
     - the same
   * - Held SRAM words
     - proved (``make held-word-proof``), probe of every bench and extra-bench run at both periods, 0 errors
     - the same
     - proved, probe at 10 ns
   * - Gated registers equal to release 1.1's
     - proved unit by unit (``make gate-equiv``, 5 units)
     - the same netlist
     - the same
   * - Cell count, estimate about 32,000, locked ceiling 64,000
     - 39,408 synthesized, 51,180 placed
     - the same layout
     - 39,038 synthesized, 52,683 placed
   * - Die area at most 6,158,546 um2 (outline frozen)
     - 6,158,545 um2, outline unchanged
     - the same
     - the same
   * - Utilization 52% (cells and macros over the core less the PLL keep-out)
     - 51.8%
     - the same
     - 52.1%
   * - Mean clock arrival at the registers, slow and fast corner, and skew (sign-off)
     - ``core_clk`` 2.155 and 0.914 ns, ``gyro_clk`` 0.717 and 0.303 ns, skew 0.311 ns
     - the same tree
     - ``core_clk`` 2.055 and 0.889 ns, ``gyro_clk`` 1.128 and 0.502 ns, skew 0.222 ns
   * - SRAM read clock pins against the registers' mean, slow corner (``make clock-report``)
     - lead 0.353 to 0.416 ns, capture registers 0.435 to 0.482 ns after the read clock
     - the same
     - read clock 0.19 ns after the capture registers (bank 6)
   * - Static IR drop 3% per rail, of which the block takes 1% (10.8 mV at 1.08 V)
     - 4.32 mV on ``VDD``
     - 5.18 mV
     - 3.5 mV
   * - Grid on Metal5 and TopMetal1, nothing on TopMetal2
     - no TopMetal2 shape, TM2.bR check passes
     - the same
     - the same
   * - Full scan, ten chains, within 10% within a clock
     - 9 chains of 711 to 712 on ``core_clk``, 1 of 275 on ``gyro_clk``. Every gate's test enable comes from ``scan_en``, and shift passes on all ten
     - the same
     - the same
   * - No global-route overflow before detailed routing
     - 0, and 0 with every capacity cut 5% deeper (8% in run r34)
     - the same
     - 0, over capacity with cuts 2% deeper (run r30)
   * - DRC (main and extra rules) and LVS
     - 0 markers, LVS clean
     - the same
     - the same
   * - Coverage and mutants, by the design's own bench
     - lines 99.2%, branches 98.9%. Mutants 27 of 30, control 15 of 20 (bars 26 and 14)
     - the same draw: 27 of 30, 15 of 20
     - 99.2%, 98.9%. 26 of 30, 15 of 20
   * - Equivalence of the final netlist with the RTL
     - sign-off's ``equiv`` and ``rtl`` pass, and ``make equiv-final`` proves it in full
     - the same netlist
     - the same
   * - Flow's final-stage slack within 50 ps of sign-off's
     - setup 0.997 against 0.967 ns, hold 0.061 against 0.064 ns (``make slack-against-signoff``)
     - setup 0.170 against 0.169 ns, hold 0.061 against 0.064 ns
     - setup 0.255 against 0.243 ns, hold 0.126 against 0.138 ns

Worst paths by class at 8.333 ns
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2's layout (run r28's final database and SPEF) and release 1.3's
(run r36) were both timed with ``constraints/func_120.sdc`` at the slow
corner in ``make timing-report``'s sessions. The classes are the plan's.

.. list-table:: Worst setup slack by class at 8.333 ns
   :header-rows: 1
   :widths: 34 18 22 26

   * - Class
     - Release 1.2 (r28)
     - Release 1.3 (r36)
     - Measure
   * - SRAM read into the capture registers
     - -0.582 ns (bank 6)
     - +0.170 ns (bank 1)
     - read clock early, capture leaves late (DR-48)
   * - Solver loop, reciprocal ``loop_factor`` to ``loop_factor``
     - -0.836 ns
     - +0.436 ns
     - synthesis at 8.333 ns less 0.6 ns for the multipliers
   * - Memory-test ports in func mode (``mbist_sel[2]`` into ``mbist_capture[4]``, and the BIST inputs into the SRAMs)
     - -1.412 ns and -0.364 ns
     - no path
     - ``mbist_en`` gates the ports (RTL)
   * - Register to SRAM
     - +0.878 ns (stall to ``B_MEN``)
     - +2.302 ns (write bank to ``A_MEN``)
     -
   * - Input to register (``pixel_out_tready``, DR-52)
     - +0.20 ns
     - +0.352 ns
     - output stage at the east edge
   * - Register to output (pixel out)
     - +1.542 ns
     - +1.527 ns
     -
   * - Clock-gate enables
     - +0.628 ns
     - +1.839 ns
     -
   * - Register to register, ``core_clk``
     - -0.836 ns
     - +0.233 ns (the mapper's reciprocal, -0.584 ns in r28, DR-49)
     - the same synthesis constraint on both reciprocals

Power by kind
^^^^^^^^^^^^^

.. table:: Power by kind, mW (runs r28 and r36)

   =================================================  ===========  ==================  ==================
   Kind                                               Release 1.2  Release 1.3         Release 1.3
                                                                   at 100 MHz          at 120 MHz
   =================================================  ===========  ==================  ==================
   Register clock pins                                12.50        12.50               15.00
   Clock tree                                         9.61         9.38                11.24
   Logic                                              3.35         4.00                4.79
   SRAM reads                                         2.31         2.31                2.77
   Register data                                      2.03         2.03                2.44
   SRAM pins and idle clock, clock gates, leakage     0.74         1.10                1.32
   **Total**                                          **30.53**    **31.31**           **37.55**
   Goal                                               53.9         33.6                40.3
   =================================================  ===========  ==================  ==================

At 100 MHz release 1.3 draws 0.78 mW more than release 1.2. Port A's shared
bus switches the SRAMs' BIST pins with the functional ones (SRAM pins
0.73 mW against 0.38 mW), and the top level's buffers and ports draw
1.85 mW against 1.24 mW, a rise whose cause was not traced. The workload's
energy is the same at both grades, so the power scales with the clock.
`The power plan <power.rst>`_ gives release 1.2's measures, and run r36
splits release 1.3's power by unit and kind at both grades.

Release 1.2
-----------

Release 1.2 keeps the function, the ports, the pin placement, the outline,
the layers and the constraints of release 1.1, and draws 30.53 mW on the
workload against release 1.1's 63.38 mW and a goal of 53.9 mW (run r28).
Registers that hold their value take the clock only when they load,
through 26 new clock gates, and the resampler reads a line-buffer bank
only for a word that the bank's output does not already hold. `The power
plan <power.rst>`__ gives the measures and their review (DR-40 to DR-47).

Run r28 signed off commit c2bb327 from a clean clone (final DEF sha256
d8dada77). Commit 19d4029 adds r28's recorded figures, changes no design,
constraint or layout file, and passed the release bars with the same final
DEF (run r29). Its figures stand beside release 1.3's in the tables above.

Release 1.1
-----------

Release 1.1 bounds the wait for a gyro stream whose beats keep coming while
its time lags the rows (review item DR-25). The change is a metal-only ECO
on the routed database of release 1.0.1, made with spare cells and new
wiring, every base cell in its place. Run r24 signed off both layouts of
commit aecc0f7, and commit 051a838 passed the release bars for both
configurations (run r25). The final DEFs are sha256 a16f2902 for release
1.0.1's layout and c42fa178 for the patched one, as released, and run r26
rebuilt them so.

Release 1.0.1
-------------

Release 1.0.1 adds to the layout of release 1.0 spare cell groups, an ECO
stage whose incremental route ends with no overflow, a hold repair that
keeps delay cells off the memory-test port buffers, and a setup margin of
0.8 ns for the repairs (run r20). It also writes timing models and SPEFs at
sign-off's RC corners (run r18) and reports the worst path of every path
group (run r19). The RTL and the constraints are those of release 1.0. Run
r21 signed off commit 8dab0ca (final DEF sha256 a16f2902), and commit
6795879 passed the release bars (run r22).

Release 1.0
-----------

Release 1.0 holds the gyro timeout of review item DR-20 and the fourth
review round's fixes, the shared ``pose_projection`` module, the full
equivalence proof of the final netlist and a route with no overflow. Run
r14 signed off commit c4cab04, and commit d2cca15 passed the release bars
(run r15).

RTL freeze and later changes
----------------------------

The RTL was frozen at commit 74fb2ad, and the outline with it: 3,139.20 x
1,961.82 um, a die area of 6,158,545 um2, now a locked goal. The outline
has not changed. The RTL changed afterwards only for stated reasons:

* the gyro timeout (review item DR-20) and the review items that it raised
  (DR-24, DR-27)
* the shared ``pose_projection`` module of the solver and the mapper,
  proved equal to the RTL before it (run r13)
* the start value of the assertion monitors
* release 1.1's gyro lag bound (DR-25), now folded into the sources
* release 1.2's clock gates and held SRAM words, with the banks' read
  control in a module of its own (``rtl/bank_reader.sv``)
* release 1.3's shared port A bus and memory-test gating in
  ``rtl/line_buffer.sv``

Release 1.3 synthesizes to 39,408 cells, against the plan of 43,900 in the
specification's size table.

Project checks
--------------

Sign-off measures most targets. The project's own scripts cover the rest,
and each was seen to fail once on a bad input. ``make signoff`` runs most
of them after sign-off (``make signoff-scripts``).

.. list-table:: Project checks
   :header-rows: 1
   :widths: 56 24 20

   * - Check
     - Script
     - Target
   * - no control output unknown after reset, in four states
     - ``tb/xcheck_tb.sv``
     - ``make xcheck``
   * - scan shift through all ten chains of the final netlist
     - ``tb/scan_tb.sv``, ``scripts/scan_lengths.py``
     - ``make scan-shift``
   * - utilization by the 52% rule, keep-out, pin sides, macro strips, chains, layers
     - ``scripts/check_floorplan.py``
     - ``make floorplan-check``, ``make final-floorplan-check``
   * - TopMetal2 spacing beside wide lines (TM2.bR)
     - ``scripts/check_topmetal2.py``
     - ``make topmetal2-check``
   * - the final routed netlist equal to the RTL in full, resampler included
     - equivalence job in ``tools/tools.mk``, ``tools/check_x_reads.py``
     - ``make equiv-final``
   * - array reads past the end unreachable after reset
     - ``formal/index_bounds.sby``
     - ``make index-bounds``
   * - no register that drives no functional logic, in the synthesized and final netlists, spare flip-flops counted apart by name
     - ``scripts/dead_registers.py``
     - ``make dead-registers``
   * - global routing with no overflow before detailed routing, with cuts derived from the pins
     - ``flow/global_route.tcl``
     - ``make final``
   * - the global-route stage's database with every capacity cut 5% deeper: no edge over capacity (seen to fail at 10%)
     - ``flow/route_margin.tcl``, ``flow/route_overflow.tcl``
     - ``make route-margin``
   * - the ECO's incremental global route: no edge over its capacity
     - ``flow/eco.tcl``
     - ``make final``
   * - the metal-only ECO: no edge over capacity, no antenna violation, open, dead end or router marker, and every cell, pin, supply wire and untouched net as in the final DEF
     - ``flow/metal_eco.tcl``, ``flow/metal_eco_final.tcl``, ``flow/splice_def.py``
     - ``make eco``, ``make eco-compare-refuses``
   * - every path through the metal-only ECO's touched nets meets setup and hold in every mode, ``func_120`` included, at both corners
     - ``scripts/eco_slack.py``, ``flow/timing_report.tcl``
     - ``make eco-timing``, ``make eco-trial``
   * - no delay cell of the layout drives more than four loads after the tree's, the global route's and the ECO stage's hold repair (release 1.4). It refused ``hold13437`` with five loads in run r39
     - ``flow/delay_cells.tcl``
     - ``make cts``, ``make route``, ``make final``
   * - each SRAM read clock leads the registers' mean by 0.48 ns or less, and no clock cell that the ECO stage trims gives its pins more than 0.22 ns of slew at the slow corner (release 1.4). Both refused settings of 0.05 ns of slew, with the lead limit at 0.48 ns and at 1.0 ns
     - ``flow/clock_trim.tcl``
     - ``make final``
   * - every mode keeps 0.05 ns of setup at the final stage, on the slow corner's scaled wires (release 1.4). Fails on ``tests/cases/final_slack_short.tsv``
     - ``scripts/final_slack.py``
     - ``make final``
   * - release 1.4's register file returns the same read data as release 1.3's on every port, at 12 entries, for entries written since the start, under the integrator's write word. Fails on ``tests/faults/pose_file_*.patch``
     - ``formal/pose_file_compare.sby``
     - ``make pose-file-proof``, ``make pose-file-proof-faults``
   * - worst setup and hold path of every path group and of the solver loop's hops, in every mode and corner. Fails on a missing group, an unparsed line or a worst path outside every group
     - ``flow/timing_report.tcl``, ``scripts/path_groups.py``
     - ``make timing-report``
   * - every capture flip-flop inside its region before the regions are dropped
     - ``flow/eco.tcl``
     - ``make final``
   * - the integrator restarts once per gyro reset
     - ``tb/gyro_restart_probe.sv``
     - ``make restart-probe``
   * - no fallback with the gyro on time or late within its limits, the first fallback of a stop exactly 16,386 cycles after the FIFO last held a beat
     - ``tb/gyro_fallback_probe.sv``
     - ``make fallback-probe``
   * - each register-file read port against a shadow copy built from the write port, the old entry on a read in the cycle of its write
     - ``tb/pose_file_read_probe.sv``
     - ``make regfile-probe``
   * - register-file read latency, solver loop of 14 cycles at most, pose writes outside windows in flight, the gyro wait count
     - assertions in the RTL, active in every bench run
     - ``make bench``
   * - the lag runs against the model, with the bound of each lag wait (release 1.1)
     - ``tb/gyro_lag_probe.sv``
     - ``make lag-probe``
   * - gyro streams within the sender's rules against the model (queues, gyro resets after a lag fallback), and at every gyro restart ``lag_beat_seen`` low and a count that it held at 0. Fails on ``tests/faults/lag_kept_over_restart.patch`` and ``lag_count_kept_over_restart.patch``
     - ``tb/gyro_stream_tb.sv``, ``tests/gen_stream_cases.py``
     - ``make stream-bench``
   * - the integrator's choice when a beat meets the fallback flag, both meetings reached (DR-32). Fails on ``tests/faults/lag_beat_taken_at_flag.patch``, seen again with the gate cell's model
     - ``formal/beat_order.sby``
     - ``make beat-order``
   * - every register behind a clock gate equal, in every cycle, to release 1.1's register of the same name, unit by unit (four units from release 1.4, whose register file the pose-file proof covers)
     - jobs in ``tools/tools.mk``
     - ``make gate-equiv``, ``make gate-equiv-faults``
   * - a held SRAM word equal to the word that a read would give, after every needed access, with free requests, stalls, writes and memory test
     - ``formal/held_word.sby``
     - ``make held-word-proof``
   * - the macro's output after every needed access equal to the SRAM model's word, no read for a word that the output holds and none for no access, in every run of the bench and of the extra bench
     - ``tb/held_word_probe.sv``
     - ``make held-word-probe``
   * - the flow's worst setup and hold at the final stage within 50 ps of sign-off's, at each grade
     - ``scripts/final_slack.py``
     - ``make slack-against-signoff``
   * - every driven net, constant ones too, within its driver's load limit after the ECO's route. It was seen to find and resize the inverter that run r27 failed on, and its stop after three rounds has not been seen
     - ``flow/eco.tcl``
     - ``make final``
   * - a sign-off run's power split by unit and kind
     - ``scripts/power_split.py``
     - ``make power-split``
   * - each clock gate's mean distance to the clock pins that it reaches through its tree, against the least mean distance that any point has. A report without a bound, which stops on a layout without gates or a gate that clocks no pin
     - ``flow/gate_placement.tcl``
     - ``make gate-placement``
   * - insertion delay and skew of each clock at each corner, and each SRAM's read clock lead and capture registers' arrival
     - ``flow/clock_report.tcl``
     - ``make clock-report``
   * - max-RC and min-RC SPEF at 1.12 and 0.88 times the nominal total capacitance
     - ``scripts/scale_spef.py``
     - ``make views``
   * - timing models within 20 ps of the routed block's derated timing at sample ports of every interface, mode and corner, with the corner's SPEF. Refuses models of the other RC corner
     - ``scripts/check_models.py``, ``flow/model_check.tcl``
     - ``make views``, ``make model-check-swapped``

Flat timing across a hierarchy does not apply, because the block is flat.

Open items and weaknesses
-------------------------

Release 1.6.2 closes review item LR-9 and the misses of memory test's
setup and of the 120 MHz grade's setup. It adds these items:

* The fault ``lag_count_mark_kept`` (the mark cleared only by a core
  reset) changes no pixel of any case. The stream testbench's restart
  rules catch it in ``gyro_reset_cleared``, where it moves the count by two
  cycles.
* The stream testbench requires the fallback flag to stay low on every
  stream that a gyro reset starts. That is stricter than "no pose falls
  back", since the flag can be high while a covering beat forms the pose,
  and holds only because the new streams of the cases never reach the
  timeout.
* ``gyro_reset_covered`` checks the covering beat at the gyro port, not
  where the integrator takes it; the restart rules check that the restart
  finds the count held. That the integrator then waits at group 49 was
  seen in a trace of an earlier version of the case, not in the final one.
* The stream cases are generated and run at ``ENTRIES`` = 12 alone. At 16,
  with a changed copy of the RTL and the model outside the tree, release
  1.6.1 gave 6,102 wrong pixels in frame 1 and release 1.6.2 passed the
  three reset cases at both periods.
* No run of the lag probe has a gyro restart in a lag wait or with the
  count held, so its changed restart reference is not exercised.
* The blockage at the south band's east end answers the one pocket whose
  only way out is a slot. The other slots stay full after the global route.
* The timing models' setup of ``scan_in[9]`` against ``gyro_clk`` in shift
  is 18.8 ps under the timer's at the slow corner, inside the model check's
  tolerance of 20 ps, where release 1.6.1's largest difference was 10.5 ps.

Release 1.6.1 closes review item LR-4 and adds these items:

* Memory test's setup is 0.654 ns against release 1.5's aim of 0.9 ns.
  Its worst path runs from ``mbist_sel`` up into the channel and back down
  to the read capture flip-flops, which the placer put in the south band.
  Holding them with the test multiplexers ran the global route 1 track
  over (run r66).
* The 120 MHz grade's setup is 0.089 ns against release 1.4.1's 0.174 ns,
  on bank 2's read into its capture registers. No measure was tried.
* The slots between paired macros are full after the global route in
  every placement seen, and each layout change in run r66 that moved the
  placement tipped a slot or the gap by one or two tracks.
* The placed area rose by 10,670 um2 to 789,620 um2 with the register
  file's region and the second load repair.
* The fault ``lag_kept_over_restart`` is caught by the stream testbench's
  check of the register rules, not by any pixel: since the restart also
  clears the count, a kept note changes the fallback timing only for a
  gyro restart inside a lag wait, which no case makes.

Release 1.6 closes the flow's slack against sign-off's (every comparison
within a picosecond, run r61) and moves the register skew to 0.214 ns and
the memory-test port nets to 518 of 2,171 over 0.35 ns, up to 1.164 ns;
both still miss their aims, as do the clock tree's power (8.39 mW) and
the placed area (778,951 um2). It adds these items:

* Without a gyro reset the state that follows a lag fallback has no bound,
  and with the stream back within the sender's rules it can last any number
  of frames. No port shows it to the top level.
* After a covering beat ends that state, the gyro wait count stays at its
  limit until the next beat, so a pose that a row waits for before it
  falls back at once (review item LR-7).
* A sender must keep each beat longer than a sixteenth of a row time for a
  queue to count as one; a faster gyro's queue is taken as a lagging
  stream. A queue holds the input for about six cycles a sample less the
  line buffers' run-ahead, with no limit in the sender's rules.
* The row's whole bound under a lagging stream (131,080 cycles plus the
  input's flow and the backlog) is derived, not measured; the lag probe
  holds each lag wait from its reference beat.
* The stream testbench runs its gyro clock at one phase to ``core_clk``,
  and compares no pixel of the lagging frame before the gyro reset.
* Sign-off's extraction gives the 0.8 um trunk wires the resistance of a
  minimum-width wire (the root net 1,247 ohm against the layout tool's
  659 ohm), which may bias its clock latency and skew figures (run r61).
* The layout's hold cells grew from 51 to 215, all on the test ports'
  nets at the top level (run r62).
* By the design's own bench alone 14 of 20 control mutants are caught, the
  bar's least; the extra bench catches the 15th (the backlog's inversion).

Release 1.5 adds three missed aims to ``signoff/pending``: the register
skew (0.267 ns against 0.20 ns), the clock tree's power (9.03 mW against
7.0 mW) and the slew on the memory-test port nets. It closes the
memory-test setup item below (0.933 ns) and moves the 120 MHz margin
(0.259 ns). The flow's setup in func and shift at the slow corner reads
60 ps under sign-off's (``slack_against_signoff``). The rest stands as
written for release 1.4.1.

These are the items of release 1.4.1. Two miss a stated aim and stand in
``signoff/pending`` with their figures and causes: the area goal and the
bench's time. None of the others fails a check of sign-off or of the
project. Release 1.4's route margin at 5%, the third, is closed in release
1.4.1 (run r49).

Area
   The placed standard cells take 774,879 um2 (run r49; 775,518 um2 in
   release 1.4, run r46), 8.5% under
   release 1.3's 847,129 um2, against the goal of 10% (762,000 um2). The
   measures tried and their results are in the plan ("Area of release
   1.4") and runs r38, r39 and r41. Only the mapper's column from a fifth
   solver pass reaches the goal, which changes the architecture that the
   hand-off sheet names, so it is left for a release with its own review.

Margins
   At 120 MHz the worst setup path is the SRAM read into the capture
   registers, 0.174 ns at sign-off (run r49), against 0.164 ns in release
   1.4 and 0.169 ns in release 1.3. The
   macro's clock-to-output takes 7.82 ns of the 8.333 ns period at the
   slow corner, derated, and the rest comes from the read clock's lead,
   which sign-off allows up to 0.5 ns for macros on port paths, and from
   the capture leaves' 0.15 ns past the mean, which the ECO stage trims on
   extracted wires. At 100 MHz the worst setup path runs from the memory
   test's inputs into the SRAMs at 10 ns, 0.614 ns against 0.683 ns in
   release 1.4 and 0.967 ns in release 1.3, since the test ports' wires
   climb the south gap without buffers in it; in release 1.4.1 the worst
   of them, ``mbist_a_bm[25]`` into bank 2, takes its port's delay cell for
   hold (0.886 ns) and a chain of small inverters with up to 0.70 ns of
   slew. Hold is 0.087 ns. The flow's shift setup reads 94 ps below
   sign-off's, and the check of the flow against sign-off compares only
   the worst figure of each grade, which agree within 15 ps.

Clock tree depth
   For release 1.4.1's placement the tree builder made a ``core_clk`` tree
   of 12 to 15 levels, against 10 to 12 in release 1.4, without the joins
   of far cells in twos to fours that it chose for release 1.4's. The
   registers' mean clock arrival at the slow corner is 2.403 ns against
   2.016 ns (release 1.3: 2.184 ns), and the clock tree's power 7.95 mW
   against 7.76 mW at 100 MHz. The flow sets nothing that chooses between
   the two trees (run r48).

Route margin
   With every capacity cut 5% and 8% deeper the global route of release
   1.4.1's layout has no edge over capacity, and with 10% it ends 1 track
   over in the north gap's rows (runs r48 and r49). Release 1.4's layout
   ended 1 track over at 5%, in a tile denser in pins than the one that
   sets the route's cuts, and release 1.4.1 spreads such tiles. Release
   1.4's gap is 42 um narrower than release 1.3's, and a change of the
   netlist that adds wires along the south strip's pin edge can need the
   mouth or the lanes set again.

Model writer with a free scan enable
   On one layout of release 1.4 the shift model's setup of
   ``gyro_in_tvalid`` came out 24 ps over the timer's, while the
   functional model's and a shift model written with ``scan_en`` at 0
   matched it (run r40). The cause inside the model writer was not found.
   On release 1.4.1's layout the model check passes within 11.0 ps (run
   r49).

Pin spacing
   Each interface's pins stand next to each other at the least pitch, in
   release 1.3's order, so a bus enters the block within a few tens of um.

Gyro timing at 120 MHz
   The gyro timeout and the lag bound count ``core_clk`` cycles, so at
   120 MHz they are 136.5 us. The sender's limits still fit (the
   specification's table). The locked bench counts the gyro's limits in
   cycles and paces its gyro by the pixels read, so its runs at 8.333 ns
   check the crossing at the new clock ratio and the cycle counts, not the
   microsecond rules (DR-51). At 120 MHz a sender at the limits holds the
   pixel input for up to 41.7 us in each beat interval, about 5,000 pixels
   that the sensor side must buffer (DR-50). This rests on the plan's
   arithmetic, and no run shows it.

Held SRAM words
   No bench run needs a held address again after a write to it, so the
   probe of the bench runs cannot see a dropped write clear. The held-word
   proof covers it. The proof takes the window rule (no write to a row
   inside a window in flight, DR-12) as its assumption, which the frame
   control's assertion checks in every bench run and no proof covers. The
   SRAM's output holding through a no-operation cycle rests on the kit's
   model and datasheet.

Line buffer of release 1.3
   The shared port A bus and the memory-test gates rest on the bench (its
   memory-test run and every functional run, at both periods, in RTL and in
   sign-off's gate-level runs), the held-word proof and probe, and the
   review's reading of the SRAM model. No proof compares the new line
   buffer with release 1.2's.

Gate proof
   ``make gate-equiv`` proves four gated units on their own synthesis at
   ``ENTRIES = 12``, with ``scan_en`` at 0, against release 1.1's RTL. The
   resampler's read control changes its registers by design and rests on
   the held-word proof and probe. The register file, whose entries changed
   in release 1.4, rests on ``make pose-file-proof`` against release 1.3's
   file, which covers 12 entries and reads of entries written since the
   start; a read of an entry never written returns 1.0 in h00 and h11 where
   release 1.3 returned the entry's start value, and no output reads one.

Mutants
   The draw catches 27 of 30 (the bar is 26) and 15 of 20 control mutants
   (bar 14) on the design's own bench, in both configurations. The
   survivors are release 1.2's. Three of the banks' read control and two of
   the needed banks change only the SRAM's reads, and one lets the pending
   bank load a packet at a start of frame without its commit. Each stands
   as a fault of the sign-off configuration that the held-word probe or the
   gate proof refuses. Bit 10 of ``cx``'s reset value, which every start of
   frame reloads from a register with the same reset value, stays argued
   unreachable. Release 1.2's survivor in the write enable of bank 2
   (``line_buffer.sv:39`` then) lies in logic that release 1.3 rewrote, and
   this draw did not take it. Two more survivors are caught by the extra
   bench, which counts outside the release bars, and with it the draw
   catches 29 of 30. No survivor lies in release 1.3's new line-buffer
   logic or in release 1.4's register file (run r46).

Gyro streams outside the sender's limits
   The extra bench's lag cases ``gyro_lag_return``, ``gyro_lag_stop`` and
   ``gyro_lag_breaks`` cover DR-37, the first case of DR-36 and a row's
   wait broken once (DR-38). Not run: a long output stall with the gyro
   ahead (DR-35), a lag wait ended by a retirement long after its only beat
   (DR-36), and a row's wait broken more than once, since the bench holds
   the output for at most 150 us and keeps it ready in the lag runs. Beats
   at the full 100 us interval leave a frame's last group waiting into the
   next frame, and ``counter_wrap``'s frames of 1024 x 39 pixels run at
   0.985 pixels per cycle.

Equivalence
   Sign-off's RTL check leaves 388 of 20,707 compare points (run r64; 378
   of 20,704 in run r49), the resampler's filtered pixels, to random cycles. ``make equiv-final``
   proves the final netlist equal to the RTL with the reference's x values
   as don't-care, and the 19 x constants of parallel choices are not proved
   unobservable.

Bench time
   The bench check's twelve runs took 61 s at 100 MHz and 51 s at 120 MHz
   in the release run r47, and 56 s and 48 s beside the other checks of
   run r46 (41 s in run r44); in run r49 sign-off gave no note on their
   time, which it gives over 40 s, and in the release run r51 it gave 44 s
   at 100 MHz and no note at 120 MHz. They took 46 s and 55 s in
   run r36, and 43 s and 40 s in run r37
   (42.1 s alone at release 1.2, run r33), against sign-off's guidance of
   40 s. ``counter_wrap`` alone takes 34.8 to 36.8 s for its 8.3 million
   cycles. The item stays in ``signoff/pending``.

Metal-only ECO
   ``scripts/eco_patch.py`` takes a spare flip-flop behind its spare gate
   by tying the gate's enable and the flip-flop's ``RESET_B`` high from
   free spare inverters. The gate's other flip-flops then take the clock
   and stay in reset. On release 1.4.1's layout ``make eco-trial`` puts
   the trial change on four spares 12 to 90 um from their ideal places,
   routes it with no overflow, proves it equivalent, and its paths meet
   setup and hold in every mode at both grades (run r49; release 1.4: 22
   to 90 um, run r46; release 1.3: 5 to 142 um, run r36). Most clock leaves drive 7 or 8 registers from release 1.4 on,
   so a spare flip-flop takes its clock through its region's gate (DR-59).
   Sign-off has not run on a patched layout. Run r23's trial edit list
   stays a route trial. It taps the solver's reciprocal, and ``make
   eco-timing`` fails on it at 120 MHz (-1.459 ns, against +0.208 ns at
   100 MHz). A target that reads the ECO stage's outputs rebuilds them from
   that default edit list unless it is given ``ECO_EDITS``.

Capture regions
   The final database carries no placement regions. The ECO stage checks
   every capture flip-flop inside its region and then drops them.

Timing models
   The models are written without a driving cell. Their minimum period,
   pulse width and falling-edge clock arcs are not compared with the
   block's timing. The model check's worst difference is 11.3 ps against
   its 20 ps tolerance (run r46).

Release tags
   The tags ``v1.0`` to ``v1.4`` are local to this repository.

Not checked
   Metal density (the chip adds fill), the SRAMs' insides (the kit's black
   boxes), TopMetal2 over the block, and the drop of the chip's grid, which
   adds to the block's.
