Run r11: registers that serve no function
=========================================

The RTL holds assertion monitors next to the logic they check: a
``reset_seen`` register in nine units (eleven instances, since both
``reciprocal`` instances hold one) and the ``checked_*`` registers of each
``pose_file`` read port. This run asks whether any of them, or any other
register, reaches a netlist without driving functional logic.

The register record of synthesis (``registers.tsv`` beside the netlist,
build of commit d1e9323) lists every register of the RTL with its fate.
It gives 6,669 registers kept and 840 removed, all 840 with the reason
``unused``. The monitors are among the removed ones:

.. table:: Monitor registers in the register record

   ==============================================  =========  =======
   Register                                        Instances  Fate
   ==============================================  =========  =======
   ``reset_seen`` (nine units)                     11         removed
   ``u_pose_file.g_port[*].checked_*``             532        removed
   Other unused bits (for example the top bits     297        removed
   of ``step_offset_x``, ``fifo_index``)
   ==============================================  =========  =======

Synthesis keeps registers by name only where they drive logic, so no
monitor reaches the netlist and no RTL change is needed. To check the kept
registers as well, ``scripts/dead_registers.py`` walks back from every
functional output port and every SRAM input through combinational cells and
registers, and lists each register that it does not reach. Scan outputs do
not count as functional, so a register on a scan chain alone would show.

::

   dead-registers: build/rsc_top/synth/rsc_top.v: 43499 instances, 240 port bits
   dead-registers: 6669 registers, 6669 live, 0 drive no functional logic
   dead-registers: build/rsc_top/layout/10_eco.v: 259836 instances, 240 port bits
   dead-registers: 6669 registers, 6669 live, 0 drive no functional logic

The script was seen to fail on a copy of the synthesized netlist in which
the output of ``u_pixel_input.column[0]`` was moved to an unconnected net:
it reported that register and exited 1. ``make dead-registers`` runs it on
the synthesized and the final netlist as part of ``make signoff``.

.. table:: Cells by unit, before and after this run

   ============================  ======  ======
   Unit                          Before  After
   ============================  ======  ======
   ``pose_file``                 8,338   8,338
   ``row_time_solver``           9,889   9,889
   ``column_mapper``             9,116   9,116
   ``gyro_integrator``           4,833   4,833
   ``bilinear_resampler``        4,139   4,139
   ``config_decoder``            2,330   2,330
   ``frame_control``             1,410   1,410
   ``line_buffer``               800     800
   ``pixel_input``               756     756
   ``pixel_output``              447     447
   ``rsc_top`` (FIFO, resets)    1,441   1,441
   Total                         43,499  43,499
   ============================  ======  ======

The counts are equal because nothing was removed: the monitors never reached
the netlist. Later RTL changes (the gyro timeout and the shared datapath
module) change these figures, and their own records give them.
