Run r05: outline frozen at RTL freeze
=====================================

With the RTL frozen at 43,499 cells, the placed standard cells took
846,750 um2 after the clock tree and repairs (run r03). The floorplan script
derives the die from that area so that cells and macros take 52% of the core
less the PLL keep-out.

.. code-block:: text

   floorplan: derivation for 846750 um2 of placed standard cells
     macros               2113338 um2 (8 x 685.49 x 385.37)
     derived die          3139.20 x 1961.82 um
     feed-through gap       271.8 um
     channel height         551.1 um

After the full flow on that outline the floorplan check reads 51.7% by the
keep-out rule and 48.7% of the whole core, which is sign-off's
``utilisation_pct``.

The flow's own timing then showed a worst setup slack of -0.98 ns, from
``mbist_en`` through the ``mbist_dout`` gate to the port. The layout's
constraints leave ``mbist_en`` free so that memory-test paths are repaired,
and its 5 ns input budget plus the 5 ns output budget left nothing for the
gate. No sign-off mode has this path, because every mode holds ``mbist_en``
by case analysis. The layout's constraints now give it no port delay, as
they do ``scan_en``, and every stage then reports no setup miss: the final
extracted worst slack is 0.15 ns for setup and 0.06 ns for hold.
