Run r13: equivalence of the shared pose projection
==================================================

Commit 63f2cef moved the repeated datapath code of ``column_mapper`` and
``row_time_solver`` into one module, ``pose_projection``, which both units
instantiate as ``u_projection``. The coefficient differences, the
interpolation, the dot products, the two sums and the ``reciprocal``
instance moved unchanged. Each unit keeps its own stage flags, its frame tag
registers and its assertions. The change must leave every port and register
as it was, so the RTL was proved equal to the RTL of its parent commit,
d1e9323, for the whole of ``rsc_top``:

.. code-block:: sh

   make equiv-rtl RTL_BASE=d1e9323 \
       RTL_MOVES='u_column_mapper.=u_column_mapper.u_projection. u_row_time_solver.=u_row_time_solver.u_projection.'

The rule writes each side as a reference and synthesizes it, then proves
each side's netlist against the other side's reference. Each direction is a
one-way proof with registers free, and the two together show that either
RTL implements the other. ``tools/README.rst`` describes the rule.

.. code-block:: text

   move_names: 39 names from u_column_mapper. to u_column_mapper.u_projection.
   move_names: 38 names from u_row_time_solver. to u_row_time_solver.u_projection.
   equiv-rtl: forward: 2610 of 2610 points compared, 19.8 s
   equiv-rtl: backward: 2610 of 2610 points compared, 18.9 s
   equiv-rtl: PASS, d1e9323 and the working tree

.. table:: Proof

   ============================  ==============================================
   Item                          Result
   ============================  ==============================================
   Compare points, each way      2,610: 55 output ports, 2,528 SRAM pins,
                                 27 clock gate cell inputs
   Forward (new netlist)         equivalent, 19.8 s
   Backward (base netlist)       equivalent, 18.9 s
   Whole rule                    48 s, 4 threads
   ============================  ==============================================

Without the moved names, the checker found no partner for 588 registers
and gave no answer after 90 s, nor after 13 minutes with the resets named.
Moving the names in the references, where the other side holds the moved
name, gave the pass above.

Synthesis keeps every register that drives logic by name, and its register record of the new
RTL equals that of the base once ``u_projection.`` is taken out of each
name.

.. table:: Cells by unit (synthesis at the slow corner)

   ======================  =======  =======
   Unit                    d1e9323  63f2cef
   ======================  =======  =======
   ``pose_file``           8,338    8,338
   ``row_time_solver``     9,889    9,889
   ``gyro_integrator``     4,833    4,833
   ``pixel_input``         756      756
   ``column_mapper``       9,116    9,116
   ``line_buffer``         800      800
   ``config_decoder``      2,330    2,330
   ``frame_control``       1,410    1,410
   ``bilinear_resampler``  4,139    4,139
   ``pixel_output``        447      447
   ``rsc_top`` glue        1,441    1,441
   Total                   43,499   43,499
   ======================  =======  =======

The RTL lint passed. Its six warnings, reads that can pass the end of three
arrays of 12 entries and three of 3, are those of the base. The testbench's
eleven runs passed in 13 s (``make bench``), the workload at 1.000 pixels
per cycle, and the four-state run (``make xcheck``) saw no unknown control
output. After a layout of the new RTL (``make final``, 1 min 46 s), the
placed netlist passed ``make equiv``, and sign-off groups gave:

.. table:: Sign-off groups on the new RTL

   =========  ======  ===================================================
   Group      Result  Figures
   =========  ======  ===================================================
   bench      pass    15 of 15 items, 1.000 pixels per cycle
   rtl        pass    7 of 7 items, 373 of 22,588 points on random cycles
   equiv      pass    6 of 6 items
   structure  pass    6 of 6 items
   coverage   pass    lines 98.1%, branches 97.6%
   mutants    pass    28 of 30 caught, control mutants 19 of 20
   =========  ======  ===================================================

The drawn mutants follow the RTL's text, so this draw differs from the one
of run r10. Its survivors are the write enable of ``line_buffer.sv:39`` and
the reset value of ``config_decoder.sv:139``, as before, and a new control
mutant at ``reciprocal.sv:55`` in the mapper's instance, which loads
``table_offset`` in every cycle but the start. It takes ``cx`` two cycles
late, which differs only if the next anchor, of another frame with another
``cx``, enters the mapper within four cycles. The bench's closest anchors
across a change of frame tag were 30 cycles apart (``config_change``). A
later commit (0d848b8) added five 192-pixel frames with different ``cx`` to
``config_change``, with output holds that bring the last anchor of a frame
and the first of the next three cycles apart, and that run now catches it
(20 of 20 control mutants).

The rule was seen to fail on two bad inputs. With the mapper's offset taken
from ``ctx_cx[address_tag]`` in place of ``ctx_cx[blend_tag]``, the forward
run gave no answer after 8 minutes, and the rule stopped with an error. With
the denominator's constant raised by one and ``RTL_BASE=HEAD``, it stopped
the same way after 9 minutes. Neither run ended with a counterexample, so a
real difference costs up to the time budget before the rule fails.

Not checked here: both directions let an x of a reference take any value,
which covers the reads past the end of an array that the references'
findings list, and glitches on clocks and resets are left to the crossing
check. Registers are free in both directions, so the proof does not pair
them one to one.
