Microarchitecture
=================

``rsc_top`` holds two reset synchronizers and eleven units, with the SRAMs,
clock gates and synchronizers behind wrappers. The function is in
`the specification <plan.rst>`_, and the ports in `the interface <interface.rst>`_.

Hierarchy
---------

.. table:: Instances of ``rsc_top``

   ========================  ======================  =============================
   Instance                  Module                  Clock
   ========================  ======================  =============================
   ``u_core_reset``          ``reset_sync``          core_clk
   ``u_gyro_reset``          ``reset_sync``          gyro_clk
   ``u_pixel_input``         ``pixel_input``         core_clk
   ``u_config_decoder``      ``config_decoder``      core_clk, gated banks
   ``u_frame_control``       ``frame_control``       core_clk, gated bases
   ``u_gyro_fifo``           ``gyro_fifo``           gated gyro_clk words, core_clk
                                                     read
   ``u_gyro_integrator``     ``gyro_integrator``     core_clk, gated pose state
   ``u_pose_file``           ``pose_file``           gated core_clk per entry
   ``u_row_time_solver``     ``row_time_solver``     gated core_clk
   ``u_column_mapper``       ``column_mapper``       core_clk
   ``u_bilinear_resampler``  ``bilinear_resampler``  core_clk
   ``u_line_buffer``         ``line_buffer``         core_clk, gated A_CLK
   ``u_pixel_output``        ``pixel_output``        core_clk
   ========================  ======================  =============================

Inside ``line_buffer`` the banks are ``g_bank[b].u_sram`` (``sram_2p_1024x32``,
whose macro is ``u_macro``) with the port-A clock gate ``g_bank[b].u_write_gate``
(``clock_gate``, whose cell is ``u_cell``) and the capture register
``g_bank[b].capture``. The solver's gate is ``u_row_time_solver.u_clock_gate``.
The other clock gates of release 1.2 are listed in the specification's clock
gates table. The resampler's read control of bank ``b`` is
``u_bilinear_resampler.g_fetch[b].u_reader`` (``bank_reader``).
The solver and the mapper each hold a ``pose_projection`` as ``u_projection``,
with its ``reciprocal`` as ``u_projection.u_reciprocal``.
Bank ``b`` is ``2 x phase + parity``, where phase is the row modulo 4 and
parity the word's parity.

All core-domain logic takes the synchronous reset ``core_reset`` (active
high, from ``u_core_reset``). Gyro-domain logic takes ``gyro_reset``.

Frame context
-------------

``frame_control`` keeps two frame contexts, indexed by the frame tag. A
context is loaded at the input's start of frame, from the configuration bank
that the start of frame makes current. ``config_decoder`` itself adds
``frame_period`` to the previous start for a frame without a new packet, so
the period is not part of the context.

.. table:: Frame context (one per tag)

   ====================  =====  ===================================================
   Signal                Bits   Meaning
   ====================  =====  ===================================================
   ``ctx_width``         11     W
   ``ctx_height``        10     H
   ``ctx_cx``            16     principal point x, 12.4
   ``ctx_cy``            16     principal point y, 12.4
   ``ctx_focal``         16     Q4.12
   ``ctx_inv_focal``     16     Q2.14
   ``ctx_row_time``      16     gyro time units
   ``ctx_frame_start``   32     gyro time of row 0
   ``ctx_row_base``      16     running row of row 0 (even)
   ``ctx_entry_base``    4      register-file entry of group 0, its own counter
                                modulo ENTRIES
   ``ctx_last_group``    9      (H - 1) >> 1
   ====================  =====  ===================================================

Each is a ``[1:0]`` array of that width.

Anchor request
--------------

``frame_control`` issues anchors in raster order to ``row_time_solver`` with a
valid and ready handshake.

.. table:: Anchor request

   ================  =====  ================================================
   Signal            Bits   Meaning
   ================  =====  ================================================
   ``anchor_valid``  1
   ``anchor_ready``  1      from the solver
   ``anchor_u``      11     output column, 16a, up to W
   ``anchor_v``      10     output row
   ``anchor_lo``     10     window's first source row
   ``anchor_hi``     10     window's last source row
   ``anchor_tag``    1      frame tag
   ``anchor_last``   1      last anchor of the row (u = W)
   ================  =====  ================================================

Solver and mapper
-----------------

The solver's loop has four positions three cycles apart, and an anchor
enters only on the first cycle of a position. Its converged anchors leave
at least three cycles apart, and the solver hands each one to
``column_mapper`` with a one-cycle pulse of ``solved_valid``. The anchor
carries the same fields as the request less ``anchor_u``, plus the
normalized point (``x``, ``y``), the converged row ``r`` and the two
register-file entries that bracket it. The solver holds these outputs until
its next anchor leaves, and the mapper reads the point and the fraction of
``r`` from them in its stage 2.

The mapper takes a new anchor at most every three cycles and has the same
stage spacing as the loop. Counted from the cycle of ``solved_valid``, its
stages are:

.. table:: Mapper stages

   =======  ===========================================================
   Cycle    Work
   =======  ===========================================================
   0        register-file addresses registered
   1        register-file read
   2        coefficient differences
   3        interpolation of h20 and h21
   4        interpolation of h00 and h01, denominator products
   5        interpolation of h02, numerator products, denominator sum
   6        numerator sum, reciprocal seed from the table
   7 to 9   shared multiplier: ``E``, ``R``, then the product plus ``cx``
   10       scale and saturate
   11       ``xs`` written into the anchor FIFO (the commit)
   =======  ===========================================================

The solver's stages from its address stage to the row clamp follow the same
order, and the clamped row returns to the address stage 12 cycles after it
left it.

Stages 2 to 11 of both units are one module, ``pose_projection``. Each unit
keeps its own stage flags and passes flags 2 to 6 to it. The module holds the
coefficient differences, the interpolation, the dot products and the two
sums, and its ``reciprocal`` holds the table stage and the three uses of its
multiplier. The parameter ``NUMERATOR_ROW`` picks the homography row of the
numerator. The two instances differ as follows:

.. table:: ``u_projection`` in the two units

   ===================  ===================================  ===================================
   Connection           ``row_time_solver``                  ``column_mapper``
   ===================  ===================================  ===================================
   ``NUMERATOR_ROW``    1 (h10, h11, h12)                    0 (h00, h01, h02)
   ``core_clk``         gated core_clk                       core_clk
   ``fraction``         ``read_fraction``                    ``solved_row[4:0]``
   ``point_load``       stage 3, point from the slot table   stage 2, point from the solver
   ``offset``           ``cy`` of the slot's frame tag       ``cx`` of the anchor's frame tag
   ``done``             ``divide_done``, to the row clamp    ``commit``, into the anchor FIFO
   ``quotient``         ``divide_quotient``                  ``commit_xs``
   ===================  ===================================  ===================================

The point is loaded in stage 2 or 3 and first read by the products of
stage 4, so either stage serves. The offset is sampled by ``reciprocal`` in
stage 6.

Anchor FIFO
-----------

The anchor FIFO sits in the mapper and has 12 entries. An entry is reserved
with ``solved_valid`` and written with ``r`` and ``last`` at once, and its
``xs`` is written at the commit. Because the solver's window is under 32
rows, ``r`` is kept as its offset from ``16 lo`` in 9 bits. The per-row
fields ``v``, ``lo``, ``hi`` and ``tag`` are written once per row, with the
row's first anchor, into a row queue of two entries. The resampler starts a
row by taking two anchors at once, and that also frees the row's queue
entry. At most two rows are in flight, so the queue never overflows.

.. table:: Anchor FIFO read side

   =====================  =====  ==================================================
   Signal                 Bits   Meaning
   =====================  =====  ==================================================
   ``fifo_reserved``      4      entries reserved, to the solver
   ``anchor_fifo_count``  4      entries committed
   ``anchor_fifo_head``   26     oldest anchor: ``xs`` in 15:0, ``r - 16 lo`` in
                                 24:16, ``last`` in 25
   ``anchor_fifo_next``   26     second oldest anchor, same fields
   ``anchor_fifo_row``    31     oldest row not yet started: ``v`` in 9:0, ``lo``
                                 in 19:10, ``hi`` in 29:20, ``tag`` in 30
   ``anchor_fifo_pop``    2      from the resampler: anchors taken, 2 to start a row
   =====================  =====  ==================================================

The solver takes a new anchor only when the FIFO has room for it and for
every anchor already in the solver and the mapper.

Register file ports
-------------------

.. table:: ``pose_file``

   ===================  =====================  ====================================
   Signal               Bits                   Meaning
   ===================  =====================  ====================================
   ``write_enable``     1                      from ``gyro_integrator``
   ``write_entry``      4                      entry
   ``write_data``       128                    h00 in bits 15:0 to h21 in 127:112
   ``read_entry[p]``    4 each, ports 0 to 3   driven from the reader's registers
   ``read_data[p]``     128 each               registered, one cycle later
   ===================  =====================  ====================================

The coefficient order of the write and read words is h00, h01, h02, h10,
h11, h12, h20, h21. An entry stores h02, h10, h12, h20 and h21 (80 bits);
each read port forms h00 and h11 as 1.0 and h01 as sat16(-h10) of the
selected entry, in the same cycle as the stored words (release 1.4).

Group bookkeeping
-----------------

``gyro_integrator`` reports ``groups_written``, the running group count of
poses written (15 bits, wrapping, the next group to write). Every test between
group counts, or between row counts, is made on their difference. ``frame_control`` gives it
``group_limit``, the first running group that it may not write yet, and
``pose_fallback``, which lets the integrator extrapolate the pose that it
is working on (see the gyro timeout below).
``gyro_fifo`` passes its synchronized copy of the gyro reset to the
integrator as ``gyro_reset_core``, which restarts gyro time.

``pixel_input`` reports ``rows_written``, the running row count of completed
rows, and frame_control gives it ``row_limit``, the first running row that it
may not write.

Gyro timeout
------------

``frame_control`` takes ``gyro_beat_valid``, the valid of the gyro FIFO's
read side, which is also the integrator's ``beat_valid``. It counts the
cycles in which the FIFO holds no beat and raises ``pose_fallback`` once
the count has reached the timeout of 16,384 cycles and the next row to
issue waits for a pose. The next row to issue is row ``issue_v`` of the
frame with tag ``issue_tag``, the first row whose last anchor has not been
issued, since ``issue_v`` advances only when a row's last anchor is loaded.

.. table:: Fallback registers in ``frame_control``

   ===================  =====  ====================================================
   Register             Bits   Meaning
   ===================  =====  ====================================================
   ``gyro_wait_count``  15     cycles with ``gyro_beat_valid`` low, cleared by
                               ``wait_clear`` (below) and by ``core_reset``, held
                               at 16,384
   ``pose_fallback``    1      count at 16,384 while the next row to issue waits
                               for a pose (``info_ready`` high, ``poses_ready``
                               low), one cycle later
   ===================  =====  ====================================================

The count runs on during a gyro reset, because the flushed read side shows
no beat, and the integrator's restart clears it only while
``lag_beat_seen`` or ``lag_count_held`` is set. The integrator sees ``pose_fallback`` at the earliest 16,386
cycles after the last cycle with ``wait_clear`` high: 16,384 cycles, then
one cycle each for the count and for ``pose_fallback``. Outside lag waits
that cycle is the last one in which the FIFO held a beat.

``pose_fallback`` is held low in the cycle after a pose write. Note that
``poses_ready`` counts a new pose only one cycle after the write, so without
this the integrator would extrapolate the group after the one that the row
waits for as well.

The integrator tests ``beat_valid`` before ``pose_fallback`` in its CHECK
state, so a beat that is in the FIFO in the cycle in which a fallback could
start is taken instead, unless ``beat_hold`` is high (below). A fallback
pose leaves the current beat, its end time and the angles as they were.

The lag wait in ``frame_control`` (see the specification's lagging stream)
takes its inputs from three units. ``input_ready`` is ``pixel_in_tready``
and ``input_in_frame`` the input's ``in_frame``, from ``pixel_input``.
``group_open`` (the integrator's ``group_allowed``), ``group_covered`` (its
``beat_covers``), ``beat_catches_up`` and ``gyro_restart`` come from
``gyro_integrator``.

.. table:: Lag wait registers and signals in ``frame_control``

   =====================  =====  ====================================================
   Name                   Bits   Meaning
   =====================  =====  ====================================================
   ``lag_wait``           1      the next row to issue waits for a pose that the
                                 integrator may write, while the input is held or
                                 between frames
   ``lag_beat_seen``      1      register: the lag wait has seen a beat, or, with the
                                 count at 16,384, a lag fallback has not yet met a
                                 covering beat. Cleared by ``core_reset`` and
                                 ``gyro_restart``
   ``lag_count_held``     1      register: the count reached the timeout while
                                 ``lag_beat_seen`` was set and has not been cleared
                                 since. Cleared with the count
   ``wait_clear``         1      clears ``gyro_wait_count``: a beat, or
                                 ``gyro_restart`` with ``lag_count_held``, while
                                 ``lag_beat_seen`` is low, else ``gyro_restart``, or,
                                 below the timeout, the end of a lag wait or
                                 ``beat_catches_up`` in one
   ``beat_hold``          1      ``pose_fallback`` and ``lag_beat_seen``: the
                                 integrator neither offers nor takes the FIFO's beat
   ``beat_catches_up``    1      input: the integrator takes a backlog's beat that
                                 runs ahead of the rows
   ``gyro_restart``       1      input: the integrator restarts gyro time
   =====================  =====  ====================================================

With ``beat_hold`` high the integrator's CHECK state sees no beat, so the
fallback is made and the beat waits in the FIFO for the next group. The
counter's top bit marks the timeout in the lag logic, since the count stops
there.

``gyro_integrator`` raises ``beat_catches_up`` when it takes a beat in CHECK
with ``backlog`` set and ``step`` at 5, and ``{next_delta, 6'b0}`` is
greater than three times its frame's ``ctx_row_time`` (``row_time_triple``,
18 bits). ``step`` is 5 only in the first CHECK cycle after the five ADVANCE
cycles, six cycles after the previous take, and ``next_delta`` then still
holds the delta of the beat that ADVANCE has just closed. The ``backlog``
register is set when the FIFO holds a beat in IDLE or in CHECK with the
group not open, and cleared by ``core_reset``, by the restart and when
``beat_ready`` is high with no beat in the FIFO.

Gyro restart
------------

The integrator sets ``restart_pending`` in the cycle after ``gyro_reset``
rises (``gyro_reset_seen`` holds its last value), and clears it when it
restarts gyro time in IDLE or CHECK, so one gyro reset gives one restart,
however long it is held. The restart cycle drives ``gyro_restart``, which
clears ``lag_beat_seen`` in ``frame_control``, and ``gyro_wait_count`` too
while ``lag_beat_seen`` or ``lag_count_held`` is set. The restart loads
``old_frames`` with the frames whose start the input has already taken:
``frames_pending``, and one more if the integrator is in CHECK. While ``old_frames`` is not zero, CHECK goes
to COMPUTE without taking a beat, so those frames' remaining groups take the
held angles (rates 0), and each finished frame counts ``old_frames`` down.

Line-buffer read side
---------------------

``bilinear_resampler`` drives each bank's read as a registered enable and
address, ``read_enable[b]`` and ``read_address[b]``. ``line_buffer`` gates the
enable with ``stall`` into B_MEN, and returns ``capture[b]``, the B_DOUT
register of each bank, 32 bits. A read issued at one edge is in ``capture[b]``
after the next edge.

The fetch stage works out which banks an output pixel needs
(``bank_needed[b]``) and at which address (``bank_address[b]``), as release
1.1 enabled its reads. Each bank's ``bank_reader`` loads ``read_address`` only for a needed
access, and raises ``read_enable`` only when the macro's output does not hold
the needed word. Its ``held_valid`` says that the output holds the word at
``read_address`` as it now stands, or will once the pending read is made.

.. table:: Registers of ``bank_reader``, each on the free core_clk

   ==================  =========================================================
   Register            Next value
   ==================  =========================================================
   ``read_enable``     0 in reset; at an advancing edge, ``needed`` and not
                       ``holds``
   ``read_address``    ``address`` at an advancing edge with ``needed``
   ``held_valid``      0 in reset or memory test; 1 at a read request; else 0
                       at a write to ``read_address``
   ==================  =========================================================

``holds`` is ``held_valid``, no write to ``read_address`` at this edge, and
``address`` equal to ``read_address``.

Row retirement
--------------

The resampler pulses ``row_retired`` with ``retired_tag`` and
``retired_last_row`` in the cycle in which the read of a row's last pixel's
neighbours is made, that is, with B_MEN high and no stall.
``frame_control`` counts rows in flight from these pulses.

Stall
-----

``pixel_output`` drives ``stall``, a register set when its FIFO holds four or
more of its eight entries. Every register from the anchor FIFO's read side to
the output FIFO's write side is enabled by ``!stall``, and the line-buffer
reads are made only while ``stall`` is low.
