Run r26: release 1.1's power and the trials of release 1.2
==========================================================

This record covers the runs that shaped release 1.2: the split of release
1.1's power that the plan (``doc/power.rst``) rests on, the first layout of
the gated RTL, the check of the held-word rule, the mutant draws, the route
trials that set the placement density, the flow's timing against sign-off's,
and the metal-only ECO trials on the new layout. Release 1.1 was rebuilt
from its tag for the comparisons. Every layout here ran with ``THREADS=4``.

Release 1.1's power
-------------------

Sign-off's power check alone (``--only power``) on release 1.1's layout gave
63.38 mW, as in run r24. ``make power-split`` split its instance table and
activity (`power_split_1p1.rst <r26/power_split_1p1.rst>`_):

.. table:: Release 1.1 by kind

   ==========================  ========
   Kind                        mW
   ==========================  ========
   Register clock pins         23.58
   SRAM reads                  18.06
   Clock tree                  15.16
   Logic                       3.68
   Register data               2.34
   SRAM pins and idle clock    0.53
   Clock gates and leakage     0.04
   ==========================  ========

The timer weighs a cell's internal power by the state of its pins, each
taken as independent at its annotated duty. A register whose D and Q stand
at a duty of 0.25 is therefore weighed as if D differed from Q in 37.5% of
its clock edges, which the sg13g2 scan flip-flop's Liberty prices at twice
the energy of an edge that changes nothing. A held register costs 3.5 uW in
its clock pin on this account, not the 2.2 uW of its plain clock energy,
and a gate takes all of it off.

Release 1.1 rebuilt from its tag
--------------------------------

``git checkout v1.1`` and ``make eco-layout THREADS=4`` rebuilt the base
layout (final DEF sha256 a16f2902) and the patched one (c42fa178), both as
released, in 1 min 55 s. Sign-off's ``clocks`` group on it gave the figures
that release 1.2 is compared with:

.. table:: Mean clock arrival at the registers, release 1.1 (sign-off)

   ==========  ======  ======  ======
   Clock       Slow    Typ.    Fast
   ==========  ======  ======  ======
   core_clk    1.855   1.195   0.821
   gyro_clk    0.702   0.468   0.333
   ==========  ======  ======  ======

with a skew at the registers of 0.271 ns and a port skew of 0.207 ns.

First layout of the gated RTL
-----------------------------

The first RTL with every gate and the held-word rule (commit f67e23a), laid
out with release 1.1's flow, routed with no overflow and drew 31.93 mW.
With the flow's cut resistances taken from the technology LEF (release 1.1
had a tenth of them), the same RTL at commit b037827 gave 30.90 mW, setup
0.986 ns and hold 0.095 ns in sign-off's slack, power, clocks and
electrical groups, all passing. The flow's final stage read 1.026 and
0.066 ns, 40 ps above and 29 ps below sign-off (``make
slack-against-signoff``).

Held SRAM words
---------------

The held-word probe compared the macro's output after every needed access
with the SRAM model's array in all twelve bench runs and the three lag
runs, with no error. In the workload, 26,987 reads served 210,926 needed
accesses, 87.2% fewer reads, alike in every bank. The write clear fired in
four runs (``clamp_edges`` 3, ``gyro_ahead_stop`` 8, ``reset_gyro`` 16,
``gyro_lag_gap`` 8) and never met a later access to the same word, so no
run can tell a dropped clear. The held-word proof covers it instead, and
fails when it is dropped.

The first read control also read a held word after all when a write met it
during a stall. No bench run reached that line, which held line coverage at
99.0%. The window rule (DR-12) keeps writes off rows in flight, so the line
could never be taken; it was dropped, and the proof takes the rule as its
assumption. Coverage by the design's own bench returned to 99.2% of lines
and 98.9% of branches.

Mutants
-------

.. table:: Draws of sign-off's mutant check (design's own bench)

   ========  ==========================  ========  ========  =========================================
   Commit    RTL                         All       Control   New survivors
   ========  ==========================  ========  ========  =========================================
   365ee6a   first gated RTL             26 of 30  14 of 20  four in the read control, one gate's
                                                             load branch
   f26a148   dead branches removed,      26 of 30  15 of 20  the same kinds
             packed register file
   cc3d6c0   read after a stale stall    26 of 30  15 of 20  read enable stuck at 1, ``!holds`` stuck,
             dropped                                         a bank needed by parity alone (twice),
                                                             the pending bank's commit stuck at 1
   ========  ==========================  ========  ========  =========================================

The read control's survivors change only the SRAM's reads, which no output
shows; the held-word probe now fails a read that the rule saves, and each
stands as a fault of the sign-off configuration that the probe refuses. The
pending bank's survivor loads the packet fields at a start of frame whose
packet was never committed, which the bench's packets never tell apart; it
stands as a fault that the gate proof refuses. The first draw could not try
survivors for equivalence, because the register file's entries, written on
twelve clocks, read as a memory that the prover cannot model; the entries
became a packed array. Two survivors of old logic remain: bit 16 of the
frame period and bit 10 of ``cx``'s reset value, which no run tells apart.

Route trials
------------

The gates' trees add about 970 clock buffers to release 1.1's 1,797, and
the scan paths between registers of different gated branches about 1,200
hold cells, because the gated trees' leaves no longer sit beside their
chain neighbours. Both crowd the mouths of the middle gap, where the
solver's and mapper's wires from the south band meet the pose file in the
channel. With the final RTL (commit cc3d6c0) the global route ended over
capacity there:

.. table:: Global route before detailed routing, by placement density

   ========  =================  ================  =====================================
   Density   Before repairs     After repairs     Note
   ========  =================  ================  =====================================
   0.42      33 tracks          30 tracks         the flow's setting until then
   0.43      22                 19
   0.40      1                  5
   0.38      94                 8
   0.41      0                  0                 taken (commit 60fbea3)
   ========  =================  ================  =====================================

Two ideas were tried and dropped: cutting the rows of each area by its own
pin density (the gap's cut fell to 0.02 and 366 tracks ran over at its
mouths instead), and the placer's routability mode, which changed nothing in
its incremental run. Taking the spare gates out left 10 tracks. The taken
density routes with no margin; the README lists it.

At 0.41 the worst setup path became the memory test's ``mbist_sel[2]`` port
into ``u_line_buffer.mbist_capture[4]`` through a weak repair buffer on a
0.15 pF route, 0.255 ns in the flow.

Metal-only ECO trials on the new layout
---------------------------------------

.. table:: ``make eco`` and ``make eco-compare-refuses`` on the final layout of commit c2bb327

   ==========================================  ======================================  =============================
   Edit list                                   Route and checks                        Worst setup, slow corner
   ==========================================  ======================================  =============================
   ``tests/cases/eco_trial/edits.json``        6 nets, no overflow, no antenna,        -0.892 ns: the trial's spares
   (run r23's trial)                           open or marker; comparison refuses a    now lie 1.5 and 1.7 mm from
                                               moved net                               the nets it taps
   ``tests/cases/eco_trial_flop/edits.json``   6 nets, the same; the spare gate's      0.255 ns, the base's path
   (a spare flip-flop into service)            emptied branch loses its wiring
   ==========================================  ======================================  =============================

Not checked here
----------------

These runs used sign-off's groups one at a time. The whole sign-off of the
release is run r28, after run r27 found a slew miss.
