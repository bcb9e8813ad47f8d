Integration notes
=================

``rsc_top`` is a flat hard block for the camera SoC's top level. This page
tells you what the block hands over and what the top level must provide. The
function is in `the specification <plan.rst>`_ and the port behaviour in
`the interface <interface.rst>`_.

Views
-----

``make views`` writes the hand-off views under ``build/rsc_top/views/`` from
the final routed database.

.. table:: Hand-off views

   ======================  ===================================================
   File                    Content
   ======================  ===================================================
   ``rsc_top.gds``         layout with the kit's cell and macro layouts merged
   ``rsc_top.lef``         abstract: outline, pins, obstructions
   ``rsc_top.v``           final netlist with the scan chains stitched
   ``rsc_top_slow.lib``    timing model at 1.08 V, 125 C
   ``rsc_top_fast.lib``    timing model at 1.32 V, -40 C
   ``rsc_top.spef``        parasitics of the routed wires, nominal RC
   ``rsc_top.sdc``         the functional mode's constraints
   ======================  ===================================================

Each timing model is written in a session of its own, from constraints
without driving cells, so that one corner's clock-to-output never enters the
other corner's model. The models leave out the crossings' exceptions, which
bind no port. The kit's extraction rules are nominal only, so the SPEF is
extracted once and both timing models read it. Sign-off scales its
capacitance by 1.12 for the slow corner and 0.88 for the fast one.

Outline and layers
------------------

The die is 3,139.20 x 1,961.82 um. The south-east corner, from x = 2,511.36 um
and below y = 588.55 um, is the PLL's: the block draws no cell, wire, pin or
grid shape there on any layer. The LEF's obstructions leave that corner
free on every layer, and an OVERLAP polygon gives the block's L-shaped
footprint, so that the PLL can be placed and routed there. TopMetal2 is left to the chip. Signals use
Metal2 to Metal5, with pins on Metal3 on the east and west edges and on
Metal2 on the north and south edges.

.. table:: Pin placement

   ==============================  ======  =========================================
   Pins                            Edge    Span
   ==============================  ======  =========================================
   ``pixel_in_*``                  west    middle of the channel
   ``pixel_out_*``                 east    middle of the channel, north of the PLL
   ``core_clk``, ``core_rst_n``    east    beside the PLL's north edge
   ``gyro_*``                      north   above the north strip's gap
   ``scan_*``, ``mbist_*``         south   west of the PLL
   ==============================  ======  =========================================

The exact pin positions are in the LEF.

Power
-----

``VDD`` and ``VSS`` are the TopMetal1 straps, 3 um wide at a 75.6 um pitch,
running north-south over the whole die except the PLL corner. Connect the
chip's TopMetal2 grid to them with vias on every strap. The static drop
inside the block was computed with the straps as ideal sources. The limit of
3% per rail is shared with the chip's grid, whose drop adds to the block's.

Clocks and resets
-----------------

``core_clk`` enters on the east edge beside the PLL and drives every register
and all 32 macro clock pins through one balanced tree. ``gyro_clk`` enters on
the north edge and clocks only the gyro FIFO's write side. The two clocks
have no phase relation. Time ``core_clk`` at 10 ns and ``gyro_clk`` at 20 ns
in the functional and memory-test modes, and both at 40 ns in scan shift.

The port budgets count from the mean clock arrival at the block's registers,
which the timing models carry. Keep the top level's clock insertion to the
block's port balanced with the registers that talk to it.

Both resets are asynchronous, active low, and may come from any source. Hold
each low for at least 120 ns.

Test
----

Scan shift runs at 25 MHz with ``scan_en`` high. The ten chains start at
``scan_in[9:0]`` and end at ``scan_out[9:0]``. Chains 0 to 8 shift on
``core_clk`` and chain 9 on ``gyro_clk``. The chain lengths of the final
netlist are in ``build/rsc_top/layout/04_scan_stitch.chains``. The chains
end on a gate with ``scan_en``, so ``scan_out`` is 0 in the other modes.

Memory test drives the eight SRAMs' BIST pins from the ``mbist_*`` ports at
``core_clk``. Change ``mbist_en`` only while ``core_rst_n`` is low, at least
four cycles after it falls and two before it rises, and keep the BIST enables
low for two cycles on either side of the change.

Timing figures
--------------

The figures of the final layout are in the README's table of targets, with
the run that gave them. The slow corner binds setup and the fast corner hold.
