Run r60: queued gyro samples and the lag state at a gyro reset
==============================================================

Two gyro streams within the sender's limits made whole frames fall back on
release 1.5's RTL. This run reproduced both in a new bench beside the
locked one (``tb/gyro_stream_tb.sv``, ``make stream-bench``), mended the
RTL and ran every simulation of the project's own on the mended RTL. No
layout was built here.

Cases
-----

``gyro_pause_queue`` runs a 32 kHz gyro (beats of 3,125 units, one unit a
``core_clk`` cycle, each offered at its end time and queued while
``gyro_in_tready`` is low) under two frames of 128 columns with a pause of
140.7 ms between them. About 4,500 samples queue behind the full FIFO while
the integrator takes no beat between frames. ``gyro_reset_lag`` runs a
frame of 128 x 120 on a stream that lags the rows until the frame ends on
lag fallbacks, then a 150 ns gyro reset and a new stream within the limits
for three frames of 144 x 44. ``tests/gen_stream_cases.py`` writes both
cases from the reference model.

Release 1.5's RTL at commit 2392861, both periods alike:

.. code-block:: text

   stream bench: frame 1 done at cycle 14098794, 128 x 62, 7775 of 7936 pixels differ from the model
   stream bench: longest sender queue 4495 beats at cycle 14068765, 3640 gyro transfers
   stream bench: frame 1 done at cycle 51827, 144 x 44, 6156 of 6336 pixels differ from the model
   stream bench: frame 2 done at cycle 59666, 144 x 44, 0 of 6336 pixels differ from the model

Cause
-----

In ``gyro_pause_queue`` the integrator takes the queue at one beat every
six cycles from frame 1's start. About 4,100 cycles later the line buffers
are full and row 0 waits in a lag wait, in which only the wait's first beat
cleared the gyro wait count. The count ran out with about 1,090 queued
samples still ahead of the covering beat, group 0 fell back on the beat
that ends at 10,678,125, and ``lag_beat_seen`` then made every later pose of
the frame fall back at once. In ``gyro_reset_lag`` the lag state of frame 0
outlived the gyro reset, since only the core reset or a covered group
cleared ``lag_beat_seen``, so group 0 of frame 1 fell back on the first new
beat.

Mend
----

The integrator notes a backlog when the FIFO holds a beat while it can
take none (between frames, or at the group limit), until it wants a beat
and finds the FIFO empty. A beat of that backlog taken in the first cycle
after the previous one closed, whose predecessor's delta satisfies
``64 x delta > 3 x row_time``, runs ahead of any row and clears the count
in a lag wait (``beat_catches_up``). The integrator's restart at a gyro
reset clears ``lag_beat_seen`` (``gyro_restart``). A stream that lags the
rows gets no such beat unless it queued behind the block, so the lag bound
holds from the last one. The first version of the mend (commit cadbcec)
took any beat taken six cycles after the previous one, which a lagging
sender that sends bursts could meet in every burst; the backlog condition
was added for that reason.

Results on the mended RTL
-------------------------

.. table:: Simulations, release 1.5's RTL against the mend

   ===================================================  ================  ===================
   Run                                                  2392861           mended
   ===================================================  ================  ===================
   gyro_pause_queue, frame 1 pixels wrong (10, 8.333)   7,775, 7,775      0, 0
   gyro_reset_lag, frame 1 pixels wrong (10, 8.333)     6,156, 6,156      0, 0
   Bench, twelve runs at 10 and 8.333 ns                pass              pass
   Extra bench, seven runs                              pass              pass
   Lag probe, six runs at both periods                  pass              pass (0 to 24 backlog beats ahead)
   ===================================================  ================  ===================

The two fault patches of the mend (``lag_queue_not_cleared``,
``lag_kept_over_restart``) each fail the stream bench, and the six earlier
patches of the lag logic were written again against the changed lines.

Not run here: coverage and mutants (sign-off runs them), and the stream
bench on a netlist.
