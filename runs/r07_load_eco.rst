Run r07: load repair in the ECO stage
=====================================

Five layouts of the same placed and routed design tried to clear the 306 fF
net of run r06 without disturbing timing. Each changed only the ECO stage's
scripts and settings.

.. table:: Load ECO attempts

   =====================================================  ===========  ===========  ==========
   Form                                                   Nets         Final setup  306 fF net
                                                          changed      (flow)
   =====================================================  ===========  ===========  ==========
   ``repair_design -cap_margin 10`` on extracted wires    1            0.15 ns      still 306
   ``repair_design -cap_margin 20``                       3            0.15 ns      still 306
   ``set_max_capacitance 0.26``, then ``repair_design``   167          -0.20 ns     fixed
   the same at 0.265, then setup repair                   158          -0.29 ns     fixed
   resize only the drivers over 0.265 pF on extraction    92 resized   0.15 ns      fixed
   =====================================================  ===========  ===========  ==========

``repair_design`` judges loads on its own wire estimates, which put this net
below the limit whatever the margin. Lowering the design's load limit made it
repair some 160 nets, and the memory-test broadcast paths then missed setup:

.. code-block:: text

   Startpoint: mbist_a_bm[2] (input port clocked by core_clk)
   Endpoint: u_line_buffer.g_bank[6].u_sram.u_macro
        0.20    1.63    9.37 ^ hold13358/X (sg13g2_dlygate4sd3_1)
        ...
                       12.07   data arrival time
                       -0.20   slack (VIOLATED)

A hold delay cell came to drive the buffers that the load repair had added on
a net that crosses the die from the south pins. A setup repair after the
hold repair found nothing on estimates, and the detours of the touched nets
appeared only after the detailed route.

The ECO therefore reads the violators from the timer on extracted wires,
against the limit divided by 1.12 less 1%, and gives each driver the next
drive strength of its family. It also takes some large drivers whose own
limit is higher. Hold repair then adds 214 buffers, and the final extracted
slack is 0.15 ns for setup and 0.14 ns for hold with no router violation.

Two sign-off runs started on the intermediate layouts were stopped once the
electrical check had failed on them, before DRC ended. They decided nothing
beyond that and are not in the table of runs.
