Run r40: first clean build of release 1.4, stopped at the model check
=====================================================================

A clean clone of commit 5030ca1 with an empty ``build/`` ran ``make signoff
THREADS=4 SIGNOFF_ARGS="--record -j 8"``. Synthesis, the layout and the
views built in 4 min 28 s, and ``make views`` then stopped on the model
check, so sign-off did not start:

.. code-block:: text

   check_models: 496 figures, worst difference 24.3 ps, tolerance 20 ps
   check_models: FAIL shift slow: setup gyro_in_tvalid gyro_clk fall: model 1.098, timing 1.074, +24.3 ps

Diagnosis
---------

The timer gives ``gyro_in_tvalid``'s falling setup as 1.074 ns in the
functional and in the shift mode alike; its worst path ends at
``u_gyro_fifo.room`` (28.88 ns of slack at the shift mode's 40 ns, the FIFO
word gates' enables 0.18 and 0.28 ns behind it). The functional model holds
1.068 ns at the table's first entry, and the shift model 1.092 ns, 23.8 ps
more in every entry of the table. Written again from the same layout:

.. table:: The shift model's arc under changed constraints

   =======================================  ====================
   Constraints                              First table entry
   =======================================  ====================
   shift mode as released                   1.09162 ns
   ``gyro_clk`` at 20 ns                    1.09162 ns
   ``core_clk`` at 10 ns                    1.09162 ns
   ``scan_en`` held at 0                    1.06778 ns
   functional mode                          1.06778 ns
   =======================================  ====================

So the model writer adds 23.8 ps to this arc while ``scan_en`` is free, and
the timer, with the same constraints, does not. The model is the more
pessimistic side: a top level that times the shift mode with it keeps 24
ps more setup on ``gyro_in_tvalid`` than the block needs. Release 1.3's
layout showed no such difference on this port (1.852 ns in both models).
No cause inside the design was found; the port's paths are the same in
both modes.

Outcome
-------

The 20 ps tolerance and the check's place in ``make views`` stay. Run r41
then moved the clock gates to their registers, the gyro FIFO's word gates
among them, and on that layout the model check passes: 496 figures within
16.4 ps (``scan_in[9]``'s setup in shift), ``gyro_in_tvalid``'s setup
within 0.5 ps in every mode (trial g4, the layout of commit 0f206f6). The
model writer's extra 23.8 ps with ``scan_en`` free was not explained, and
it may come back on another layout; the README lists it as a weakness.
