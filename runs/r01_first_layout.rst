Run r01: first layout of the first RTL
======================================

The first complete RTL (commit 6110e12) went through synthesis and every
layout stage on the architecture's estimated outline, 3,078.72 x 1,924.02 um,
which was sized for 0.74 mm2 of standard cells.

What was seen
-------------

Synthesis gave 56,622 cells. The solver and the mapper each took about
14,600 cells against a plan of 7,000 and 4,500, because every stage of their
12-stage loops had its own multipliers while a stage holds an anchor only one
cycle in three.

.. code-block:: text

   pose_file            11,209 cells
   row_time_solver      14,510 cells
   column_mapper        14,168 cells
   bilinear_resampler    4,696 cells
   total                56,622 cells, 8,026 registers

The layout routed with no router violation and no antenna, but the cells
took 57.9% of the core less the keep-out, against the 52% that sets the
outline. The flow's worst setup path ran from ``scan_en`` to ``scan_out``
across both clocks, at -4.2 ns, because the layout's constraints gave
``scan_en`` a port delay on both clocks with no case analysis.

What followed
-------------

* The solver and mapper were rebuilt to share multipliers between stages
  (run r02).
* The layout's constraints give ``scan_en`` no port delay, since it is static
  while the chains are read.
* The outline stays open until RTL freeze.

Not checked in this run: sign-off, DRC and LVS.
