Run r56: memory-test port paths traced
======================================

Release 1.4.1's memory-test setup had fallen to 0.614 ns, with a 0.886 ns
hold delay cell at a port and chains of small inverters behind it (run
r48). This run traced every memory-test port path of run r52's layout
(DEF 647ede8d, memory-test setup 0.606 ns): the 20 worst setup paths at
the slow corner and hold paths at the fast corner of each input group and
of ``mbist_dout``, with each cell's load, slew and delay, the SRAM pins'
Liberty setup and hold, and each clock arrival against the mean. It then
built the flow again from the synthesized netlist on a frozen copy of that
commit's scripts, with the stage scripts changed, in a build of its own;
the unchanged copy gave r52's slack table to the last digit.

Cause
-----

Port A's BIST data, mask and address pins need 0.26 to 0.37 ns of hold at
the fast corner (0.60 to 0.96 ns slow), and their clocks come behind the
write gates within 11 ps of the mean, so a path from the pin must take
0.34 to 0.46 ns there. The routed paths take 0.42 to 0.63 ns without any
hold cell: with their delay cells' delay taken out, the worst hold paths of
``mbist_a_bm``, ``mbist_a_din`` and ``mbist_a_addr`` still keep 22, 110 and
65 ps. The delay cells on the long broadcast nets are not there for hold:

* The ECO stage ran all its scripts inside one incremental route and routed
  the touched nets once at the end. Each repair takes the wires off the
  nets that it changes, so when the last hold repair ran, 133 nets had no
  wires, and extraction gave three buffers of the broadcast 2.5 to 8.6 fF
  where they drive 0.14 to 0.17 pF. The repair saw 74 false violations
  (worst -0.249 ns at bank 2's ``A_DIN[24]``) and turned the three
  ``sg13g2_buf_2`` into ``sg13g2_dlygate4sd3_1``; one takes 1.479 ns with
  1.15 ns of slew at the slow corner.
* The tree and global-route stages keep only buffers of more than 4 loads
  out of hold repair, so three port buffers became delay cells driving 0.06
  to 0.10 pF.

The worst setup path, ``mbist_sel[0]`` into ``u_line_buffer.mbist_capture``,
has no hold cell: gates of the bank-select multiplexer that the library has
in one size drive long wires (``a22oi_1`` on 0.064 pF, 0.77 ns). 576 of the
2,160 port-path nets have over 0.35 ns of slew at the slow corner, up to
1.44 ns, on ``inv_1`` to ``buf_2`` drivers with 0.1 to 0.4 pF of wire; the
library allows 2.5 ns.

Changes tried
-------------

.. table:: Run r52's layout against the changed flow (slow corner unless marked)

   ==========================================  ===============  ===============
   Figure                                      r52              changed flow
   ==========================================  ===============  ===============
   Memory-test setup, worst                    0.606 ns         1.379 ns
   Memory-test port hold, fast                 0.128 ns         0.096 ns
   Hold cells                                  223              229
   Port-path nets over 0.35 ns of slew         576              29
   Setup at 120 MHz                            0.110 ns         0.038 ns
   ==========================================  ===============  ===============

The changed flow routed the touched nets after each ECO script, kept hold
delay off the port paths' long nets in every hold repair, and gave the
port-path drivers over 0.20 ns of slew the next size at the global route.
Routing after each ECO script alone took the hold cells from 223 to 82 and
``mbist_a_din``'s setup from 0.843 to 1.484 ns. Of the 29 nets left over
0.35 ns, 28 run from the south band through the 10 um slit between banks 1
and 3 or round through the gap, on 1,300 to 2,570 um of wire, and 27 of
those already have the largest driver. Every sizing in the ECO stage in the
south band put the slits 2 to 7 tracks over capacity.

Only the ECO's routing after each script went into the flow (commit
77716cc). With run r55's tree, the rest of the change put the global route
18 tracks over capacity in the slits, and the slew aim stays open
(``signoff/pending``, ``mbist_port_slew``).

Not checked here: sign-off of the changed flow, the equivalence of its
netlist and the 120 MHz configuration.
