Run r04: hold and load repair in the ECO stage
==============================================

The misses of run r03 were repaired as scripted ECOs on the routed database:
``eco/00_electrical.tcl`` for slew and load, ``eco/01_hold.tcl`` for hold.
Three forms of the hold repair were tried on the same routed design.

.. table:: Hold ECO

   ============================================  ===============  ========  ===========
   Form                                          Endpoints below  Buffers   Worst hold
                                                 the margin                 after, flow
   ============================================  ===============  ========  ===========
   0.20 ns margin on estimated wires             2,621            2,391     0.05 ns
   0.10 ns margin after an extraction that       101              26        0.07 ns
   timing did not read
   0.10 ns margin on extracted wires             47               174       0.14 ns
   ============================================  ===============  ========  ===========

The wider margin on estimates treated two thousand paths as short that
extraction puts above 0.1 ns, and cost 2,391 buffers. The second form ran
``extract_parasitics`` without ``-for_timing``, and the router's own message
(LPN-0014) showed that timing then still used estimates. The ECO keeps the
third form: it extracts the routed wires for timing, repairs with the stages'
own 0.1 ns margin, and routes the touched nets again. Its detailed route
ended with no violation, and the flow's final extracted slack is 0.15 ns for
setup and 0.14 ns for hold.

The load repair found the one net of run r06's sign-off (a repair buffer at
306 fF against 300 fF) and resized its driver.
