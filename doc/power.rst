Release 1.2: power plan
=======================

Release 1.1 draws 63.38 mW on sign-off's workload (the bench's ``workload``
run, 563,885 ns at ``core_clk`` 10 ns and ``gyro_clk`` 20 ns, typical corner,
extracted parasitics). Release 1.2 keeps the function, the clocks, the
outline, the pins and every limit, and brings the power to at most 53.9 mW,
15% less, on the same workload. This plan was written before the RTL and
reviewed before it (review items DR-40 to DR-47). It splits the power of
release 1.1, gives each measure's estimate, cost and risk, and says which
are taken.

Where the power goes
--------------------

Run r26 ran sign-off's power check alone on release 1.1's routed layout
(``signoff run ... --only power``) and ``scripts/power_split.py`` split its
instance table (``power/instances.tsv``) and activity by unit and kind.
The timer gives a register's power as one figure; the script takes the
clock pin's share from the Liberty energy of a clock edge in each state of
the cell, weighted as the timer weighs them (each pin independent at its
annotated duty), and calls the rest data. An SRAM's clock edges are split in
the same way by the state of its enables.

.. table:: Release 1.1 by kind, mW (run r26)

   ==========================  ========  ===================================================
   Kind                        mW        Where
   ==========================  ========  ===================================================
   Register clock pins         23.58     6,753 registers, 3.5 uW each at 100 MHz
   SRAM reads                  18.06     3.75 reads a cycle over the eight banks
   Clock tree                  15.16     1,797 buffers and the clock nets to every sink
   Logic                       3.68      solver 1.16, resampler 0.60, port and repair
                                         buffers 1.50
   Register data               2.34      registers whose value changes
   SRAM pins and idle clock    0.53      address and data pins, disabled edges
   Clock gates                 0.02      the nine gates of release 1.1
   Leakage                     0.02
   SRAM writes                 0.00      the timer weighs the gated write clock's edges
                                         by the enable's duty, as if independent
   **Total**                   63.38
   ==========================  ========  ===================================================

.. table:: Release 1.1 by unit, mW (run r26; the clock tree is its own row)

   ========================  =========  ==============  ==========  =======
   Unit                      Registers  Register clock  SRAM        Total
   ========================  =========  ==============  ==========  =======
   ``u_line_buffer``         288        0.92            18.59       19.67
   clock tree                                                       15.16
   ``u_pose_file``           1,856      6.76                        6.97
   ``u_row_time_solver``     1,011      3.28                        5.12
   ``u_column_mapper``       848        2.97                        3.48
   ``u_bilinear_resampler``  597        2.04                        3.34
   ``u_config_decoder``      606        2.50                        2.57
   ``u_gyro_integrator``     623        2.26                        2.34
   ``u_frame_control``       282        1.06                        1.10
   ``u_gyro_fifo``           287        0.53                        0.54
   spare cells               81         0.33                        0.34
   ========================  =========  ==============  ==========  =======

Three figures decide the plan:

- A register that holds its value still costs about 3.5 uW at 100 MHz in
  its clock pin, and about 2.2 uW more in the tree and the clock net that
  reach it (15.16 mW over 6,753 sinks). A register behind a closed gate
  costs neither, except the share of the tree above the gate.
- The SRAM's typical Liberty gives 48.27 pJ for a read edge of port B
  (``B_MEN & !B_WEN & B_REN``), 0.36 pJ for an edge with the read disabled
  (``!B_MEN & !B_WEN & B_REN``), and 58.92 pJ for a write edge of port A.
  The kit's model changes ``B_DOUT`` only at an edge that reads
  (``dr_b_r`` is written only when ``B_MEN`` and ``B_REN`` are high), so
  the output holds the last word read for as long as no read is made.
- The register file is written once for each two-row group, the
  configuration banks once a frame, the gyro FIFO's words once every four
  beats, and the resampler reads four banks in almost every output cycle
  though each 32-bit word holds four pixels.

Measures
--------

Estimates count 5.7 uW for each register taken off the clock (3.5 in the
pin, 2.2 in the tree below a gate) and 3.5 uW plus its share of the tree for
each new gate, whose clock pin toggles in every cycle. The 2.2 uW is the
tree's average share per register, trunk included; the trunk above the
gates keeps running, so the tree saves less than that (about 2 mW less
over P2 to P6, review of the plan).

.. table:: Measures, estimates and decisions

   ===  ===========================================  =========  ===============================================  ========
   ID   Measure                                      Estimate   Cost and risk                                    Decision
   ===  ===========================================  =========  ===============================================  ========
   P1   Resampler reads a bank only for a word       -14 to     8 x 10-bit compare with the bank's last read     taken
        that the bank's output does not hold         -16 mW     address, 8 x 10-bit compare with the write
                                                                address, 8 valid bits; about 250 cells. The
                                                                read path after the macro is unchanged. Risk:
                                                                a stale word, closed by the invalidation rule
                                                                and a check of every held word in every run
   P2   Clock gate per register-file entry on its    -8.7 mW    12 gates; the 1,536 entry registers lose their   taken
        write                                                   enable muxes (about -1,500 cells). Risk: the
                                                                read ports' timing between gated and free
                                                                branches, timed by sign-off at both corners
   P3   Configuration banks gated on their loads:    -3.3 mW    6 gates. Risk: the synchronous reset values      taken
        the packet shadow, the pending bank, the                of the banks; each gate's enable includes the
        two active banks (``ctx_*``)                            reset (review item DR-4)
   P4   Integrator's and frame control's holding     -3.1 mW    about 10 gates over about 550 registers          taken
        registers gated on their loads: angle                   (angle, rate, time and coefficient registers;
        base, previous angle, relative angle,                   anchor and flight registers, the frame's row
        rates, coefficients, times; anchor, flight              and entry bases). Risk as P3
        and frame bases
   P5   Gyro FIFO's four words gated on              -0.6 mW    4 gates on ``gyro_clk``, enable from the write   taken
        ``gyro_clk``                                            pointer and ``push``. Risk: the crossing; the
                                                                words stay qualified by the synchronized
                                                                write pointer
   P6   Spare flip-flops off the clock               -0.4 mW    a few gates in the flow, one for the spare       taken
                                                                flip-flops of a region, enabled only in core
                                                                reset; a metal-only change takes a flip-flop
                                                                into service by tying its region's gate open
                                                                or by moving its clock pin to a free leaf net
   P7   Clock tree built around the gates: gates     part of    tree built after the gates are placed with       taken
        placed with their registers, each gated      P2-P6      their registers; skew bounded as in 1.1
        branch a tree of its own
   P8   Column mapper's anchor FIFO words gated      -1.5 mW    12 gates, 300 registers. Outside the list of     later
        on their writes                                         this release's measures; kept for a later spin
                                                                if the goal is missed
   P9   Register-file read data registers gated      -1.0 to    enable from a change of read address or a        not
        when the address holds                       -2.0 mW    write to the entry read; touches the register    taken
                                                                file's read timing (review item DR-9's margin
                                                                and the read-port assertion)
   ===  ===========================================  =========  ===============================================  ========

P1 to P7 sum to 30 to 32 mW, which would bring the block to about 31 to
33 mW.
The goal needs 9.5 mW. P1 and P2 alone reach it; the rest is taken because
each estimate outweighs its cost in cells and slack by far.

P1: held SRAM words
~~~~~~~~~~~~~~~~~~~

The resampler registers each bank's read enable and address in its fetch
stage, and the line buffer gives the macro ``read_enable && !stall``, so a
request registered at an advancing edge is read at the next edge without a
stall, which is also the next edge at which the resampler registers a new
request. The kit's datasheet of the macro lists ``B_MEN`` low as no
operation and shows the output holding through such a cycle (Operation
Tables, Timing Diagrams), as the model does.

Release 1.2 gives each bank a read control of its own (``bank_reader``). It
keeps the address of the bank's last needed access in the existing address
register, which now loads only for a needed access, and a valid bit that
says that the macro's output holds the word at that address as it now
stands, or will once a pending read is made. A needed access to the same
address with the valid bit set makes no read: the macro's output holds the
word, and the capture register, which loads in every cycle, takes the same
word as a read would give. Every register of the read control runs on the
free clock (review item DR-41).

- The valid bit is set at an edge that registers a read request for the
  bank. That read is made at a later edge, after any write in between.
- Otherwise it is cleared at an edge that writes the bank at the held
  address (the line buffer's write port: ``write_enable``, ``write_bank``,
  ``write_address``). A needed access at such an edge is read, not held.
- No write reaches a row inside a window in flight (review item DR-12 and
  frame control's assertion ``a_write_outside_windows``), so no write meets
  a needed access between the edge that registers it and the edge that
  makes it, stall or not. The held-word proof takes this rule as its
  assumption.
- It is cleared in core reset and while ``mbist_en`` is high. Memory test
  reads through the macro's BIST port, as before, and ``mbist_en`` changes
  only in core reset (review item DR-16).
- A new frame needs no clear of its own: its rows reach the banks only
  through the write port, which clears any held word that they overwrite.

The read path after the macro, the capture register and its stall hold
(review items DR-9 and DR-22) are unchanged. A write and a read of one
address at the same edge stay excluded by the line buffer's window, as in
release 1.1 (DR-12).

Two checks cover the rule. ``make held-word-proof`` proves one bank's read
control against one word of the bank, at an address that the solver picks,
with free requests, stalls, writes and memory test from a reset, and writes
kept off the words of needed accesses in flight as the window rule keeps
them: after each needed access, the macro's output holds the word that a
read would give.
``make held-word-probe`` compares, in every bench run and every lag run,
the macro's output after each needed access (derived from the fetch stage
as release 1.1 enabled its reads) with the SRAM model's array at that
address. No bench run needs a held address again after a write to it, so
the probe cannot see a dropped write clear; the proof can (DR-40).

P2 to P5: clock gates
~~~~~~~~~~~~~~~~~~~~~

Each gate is the ``clock_gate`` cell (``sg13g2_slgcp_1``), with ``scan_en``
as its test enable, so that every gated register shifts in scan mode, and
with the synchronized reset of its clock in its enable wherever a register
behind it has a synchronous reset (DR-4). The enable is the register's load
condition from release 1.1's RTL, and the register loads the same value
when its clock runs, so that each register takes the same value in every
cycle as in release 1.1. A proof shows this for every register behind a new
gate; registers whose structure changes (P1's address and valid registers)
rest on the bench and the P1 probe.

Enables come from registers of the same clock and reach the gate's latch
within the cycle, except the gyro FIFO's, which takes ``gyro_in_tvalid``
from its port (DR-44). The gates' setup is timed by sign-off at both
corners.

``make gate-equiv`` proves each gated unit (``gyro_fifo``,
``config_decoder``, ``gyro_integrator`` and ``frame_control``) against its
release 1.1 RTL, register by register. The register file, whose entries
hold five coefficients from release 1.4 on, is compared with release 1.3's
by ``make pose-file-proof`` instead. From any start state in which the
two releases agree, every register of release 1.2 holds the value of the
release 1.1 register of the same name in every cycle, and every output
agrees, with each clock gate cell taken as the load enable of the registers
behind it. The proof holds ``scan_en`` at 0 and covers the functional mode;
in scan mode the test enable holds every gate open. Each unit is proved on
its own synthesis at ``ENTRIES = 12``, and the block's netlist is proved
against the release 1.2 RTL by the block's own equivalence checks.
``make gate-equiv-faults`` shows that the proof refuses an enable that lacks
one term, in each unit, and two registers that trade names. The resampler's
read control changes its registers' values by design and rests on the
held-word proof and probe and the bench.

P6: spare flip-flops
~~~~~~~~~~~~~~~~~~~~

The spare flip-flops are held in reset and drive nothing, yet take the
clock in every cycle. In release 1.2 they hang on gates of their own, one
for each region of eight flip-flops of a clock, whose enable is that
clock's synchronized reset (DR-42) and whose test enable is ``scan_en``, so
that every register of the block is still clocked in every mode and none is
left unclocked for the timer. A metal-only change takes a spare flip-flop
into service by moving its clock pin to a leaf net of the free tree, with
its reset's high level from a spare inverter of its group, in the metal
layers alone (DR-43, the plan's spare cells section).

P7: clock tree
~~~~~~~~~~~~~~

The gates are placed by the placer with the registers that they drive, and
the tree builder gives each gated net a tree of its own below the gate.
Insertion delay and skew at the registers of each clock are reported at both
corners against release 1.1 (1.85 ns and 0.271 ns at the slow corner).

Flow correlation
----------------

The flow's timing sessions took the cut resistances of the platform's RC
script, a tenth of the technology LEF's (2 against 20 ohm for Via1 to Via4).
Release 1.2's flow gives every cut the LEF's resistance from the first stage
on, so that the flow's worst setup and hold at the final stage lie within
50 ps of sign-off's. Both are reported with their difference.

Not changed
-----------

The bench's runs and their plusargs, the workload, the clocks and the
period, the outline, pins and keep-out, the 52% utilization rule, the spare
groups' mix and placement rule, scan (ten chains within 10% of each other in
a clock) and memory test.

Results
-------

Release 1.2 draws 30.53 mW on the workload, 52% below release 1.1's 63.38 mW
and 23.4 mW below the goal of 53.9 mW (run r28, from a clean clone; the
split of each release is in runs r26 and r28).

.. table:: Power by kind, mW (runs r26 and r28)

   ==========================  ===========  ===========  =========
   Kind                        Release 1.1  Release 1.2  Change
   ==========================  ===========  ===========  =========
   Register clock pins         23.58        12.50        -11.08
   SRAM reads                  18.06        2.31         -15.75
   Clock tree                  15.16        9.61         -5.55
   Logic                       3.68         3.35         -0.33
   Register data               2.34         2.03         -0.31
   SRAM pins and idle clock    0.53         0.65         +0.12
   Clock gates                 0.02         0.07         +0.05
   Leakage                     0.02         0.02         0.00
   **Total**                   63.38        30.53        -32.85
   ==========================  ===========  ===========  =========

.. table:: Saving of each measure against its estimate, mW

   ===  ==========================================  ========  ==========================================================
   ID   Measure                                     Estimate  Measured
   ===  ==========================================  ========  ==========================================================
   P1   held SRAM words                             -14 to    -15.63: reads -15.75 (3.75 to 0.49 a cycle, 87% fewer),
                                                    -16       idle clock edges +0.12
   P2   register-file entry gates                   -7.8      -5.74 in the unit (6.97 to 1.24), and its part of the tree
   P3   configuration banks                         -3.3      -2.51 in the unit (2.57 to 0.06), and its part of the tree
   P4   integrator and frame control                -3.1      -2.32 in the units (3.44 to 1.13), and their part of the
                                                              tree
   P5   gyro FIFO words                             -0.6      -0.46 in the unit (0.54 to 0.08), and its part of the tree
   P6   spare flip-flops                            -0.4      -0.32 (0.34 to 0.02), and their part of the tree
   P7   tree around the gates                       in P2 to  -5.55 over the whole tree (15.16 to 9.61), though the
                                                    P6        gated branches add about 990 buffers
   ===  ==========================================  ========  ==========================================================

The estimates of P2 to P6 held their tree's part, about 2 uW a register;
the units' own registers saved 11.35 mW and the tree 5.55 mW, 16.9 mW
against the 15.2 mW estimated. The register file saved less in its unit
than estimated because its 320 read registers, which P9 would have gated,
stay on the free clock. The tree saves less than its share of the gated
registers would give, because every gate's clock pin and the trunk above
the gates still switch in every cycle, and the gated branches' own trees
add buffers that the free tree did not have.
