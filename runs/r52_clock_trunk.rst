Run r52: a designed trunk for core_clk
======================================

Release 1.4.1's ``core_clk`` tree was the tree builder's own, 12 to 15
levels deep, with a mean register arrival of 2.50 ns at the slow corner on
the scaled parasitics (2.403 ns by the old ``make clock-report`` on nominal
extraction). This run built the trunk of `the specification
<../doc/plan.rst>`_, "Clock tree", on the working tree that became commit
09a6f63, from release 1.4.1's placement (the stages up to ``05_place`` of
run r49, the same files), and took each trial through the final stage. A
trial from the tree stage to the final slack takes about 2.5 minutes with
``THREADS=8``.

Cause
-----

In r49's tree every gated register sat below its gate's own tree, and the
gates' trees were deep because one gate covered registers across the die:
the solver's gate clocks 1,011 registers on both bands, and each
configuration bank's gate 133 registers near their readers all over the
channel and the south band. The builder balances every branch against the
slowest, so each free branch of a tap was padded with chains of
single-fanout buffers to the gated depth. The first three levels were
long hops of 0.2 ns each that wandered from the pin to the middle of the
south band and back.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - What changed
     - Result (slow corner, placement estimates unless marked)
   * - A
     - root, hub and seven region taps by hand, every sink moved to its
       region's tap, the builder on the taps' nets and the gates' nets in
       one call
     - gated and free branches not balanced: registers 2.0 ns apart
   * - B
     - as A, the gates' trees built first and the solver's gate copied into
       each region
     - the taps' trees take the gates' delay into their balance; mean
       2.33 ns, 8 to 12 levels, still padded behind the configuration
       gates
   * - C
     - twelve columns of at most 512 registers; every gate copied into
       each column of its registers, at most 64 registers a copy; each
       gate at the centre of its part
     - taps' trees 0.55 to 0.88 ns; mean 2.08 ns extracted, trunk 0.81 ns
       to the taps through a level of branches; the ECO stage's final
       slack failed at 120 MHz (-0.26 ns, below)
   * - D
     - the branches removed: four hub buffers at the mouth of the south
       gap drive the taps
     - mean 1.72 ns extracted, 6 to 10 levels; register spread 0.32 ns
       between early and late taps; 120 MHz setup -0.056 ns
   * - E
     - taps sized to the registers' mean at the tree stage and again on
       the routed wires; ECO setup margin 0.15 ns
     - mean 1.57 ns nominal; 120 MHz setup 0.250 ns, memory test 0.905 ns;
       memory-test hold at the fast corner 0.007 ns
   * - F
     - a buffer in front of a tap that stays early at its smallest size,
       and hold repaired again after the ECO's setup repair
     - the result below, built again from commit 8775a75 as run r54

The 120 MHz miss of trial C is a wire-bound path of the mapper's
multiplier, ``blend_y`` to ``product_y``, whose registers fall into two
columns. The ECO's setup repair read it as met on nominal extraction, and
the slow corner's scaled wires took 0.11 ns more on one ``xnor2_1`` that
drives a long net:

.. code-block:: text

      1.325    9.020 ^ remap17764/Y (sg13g2_xnor2_1)
      ...
     -0.262   slack (VIOLATED)

The ECO's setup margin went from 0.05 to 0.15 ns for it in trial E. That
margin then let the setup repair resize drivers of the memory-test
broadcast nets, and a port path into bank 3's ``A_BM[11]`` fell from 0.09
to 0.007 ns of hold at the fast corner, so trial F repairs hold once more
after setup (``eco/03_hold_after_setup.tcl``).

Results
-------

Both columns are final layouts read on the scaled parasitics of each
corner, one corner a session, the registers without the capture registers.
The slack is the final stage's table.

.. table:: Release 1.4.1 (run r49) against trial F

   =====================================  ===============  ===============
   Figure                                 r49              r52, trial F
   =====================================  ===============  ===============
   Mean register arrival, slow            2.493 ns         1.660 ns
   Mean register arrival, fast            1.066 ns         0.765 ns
   Register skew, slow                    0.256 ns         0.160 ns
   Register skew, fast                    0.146 ns         0.094 ns
   Levels from the pin to a register      12 to 15         7 to 10
   Tree cells, gates included             1,268            1,492
   Clock gates on core_clk                42               121
   Switched capacitance of the tree       54.8 pF          60.5 pF
   Setup, func, slow                      1.848 ns         1.777 ns
   Setup, func_120, slow                  0.181 ns         0.110 ns
   Setup, shift, slow                     2.226 ns         4.125 ns
   Setup, mbist, slow                     0.599 ns         0.606 ns
   Hold, fast                             0.087 ns         0.048 ns
   Hold cells                             480              203
   Placed standard cells                  774,879 um2      797,305 um2
   =====================================  ===============  ===============

The trunk meets the mean, skew and level targets with room, and passes
``make clock-report`` at both corners. It misses three other aims of the
release. The 120 MHz setup of 0.110 ns is below r49's 0.174 ns; its worst
path is the mapper's multiplier across two columns, whose common clock
path now ends at the root, so that the 5% derate falls on nearly the whole
1.7 ns of both sides (0.06 ns of credit against about 0.15 ns in r49). The
tree's capacitance rose by 10%, from the gate copies' partly filled leaves
and the trunk's wide wires, so the clock tree's power rises. The placed
area grew by 22,400 um2, of which 1,820 repair buffers came at the tree
stage against 928 in r49, from the same paths that cross columns.

Not run here: sign-off (run r54 takes the commit), the route margin with
cuts 5% deeper, the power split and the hand-off views.
