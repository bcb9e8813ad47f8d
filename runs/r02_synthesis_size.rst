Run r02: synthesis size against the plan
========================================

Three RTL rounds brought the design from 56,622 to 43,499 cells. Each round
kept every output bit, as the bench's ten runs and a 12-case sweep of widths
128 to 1,024 showed, and kept the solver's 12-cycle loop and one output pixel
per cycle.

.. table:: Cells by unit (flat synthesis at the slow corner)

   ============================  ======  ===========  ===========  ===========
   Unit                          Plan    6110e12      31f852d      74fb2ad
   ============================  ======  ===========  ===========  ===========
   Input packer, configuration   2,000   3,071        --           3,086
   Gyro FIFO and integrator      4,500   6,344        --           6,274
   Register file                 13,000  11,209       8,270        8,338
   Row-time solver               7,000   14,510       10,907       9,889
   Mapper and resampler          4,500   18,864       16,602       13,255
   Output stage                  1,000   454          442          447
   Line buffer, frame control    --      2,170        --           2,210
   Total                         32,000  56,622       47,851       43,499
   ============================  ======  ===========  ===========  ===========

Commit 6110e12 has ``ENTRIES`` at 16, the others at 12. The run at 31f852d
recorded only the units in the table. A dash marks a figure that was not
recorded.

Commit 2f09033 placed the solver's four anchors three loop positions apart,
so that two multipliers serve the dot products and one the reciprocal, the
Newton step and the final product, in the solver and in the mapper. Commit
31f852d set ``ENTRIES`` to 12, the value the plan's rule gives while the
total stays above 32,000. Commit 74fb2ad kept only the per-anchor fields in
the anchor FIFO, carried each row's fields once, and shared the interpolation
multipliers.

The total is 36% above the plan. The three arithmetic units, whose widths
the specification fixes, hold most of it: the mapper's datapath repeats a
solver iteration, and the integrator's 17-bit multiplier and 32-bit angle
registers take 4,800 cells on their own. No further reduction was made.
This is listed as a miss in the README.
