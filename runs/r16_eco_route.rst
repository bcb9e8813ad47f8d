Run r16: overflow of the ECO stage's global route
=================================================

The global-route stage stops on any gcell edge over its adjusted capacity,
so detailed routing starts with no overflow. The ECO stage then edits the
routed design (load repair, hold repair, setup repair) and updates the
touched routes with an incremental global route before its own detailed
route. That update printed no summary and was not checked. This run reads
it, tries three ways to clear it, and keeps a check that stops the stage
where detailed routing would be short of real tracks.

All layouts here start from the filled database of commit 9621964, whose
final DEF has sha256 6749ce1e. Every attempt is a change of ``flow/eco.tcl``
alone, run with ``make build/rsc_top/layout/10_eco.odb THREADS=4`` (11 to
31 s).

The update as it stood
----------------------

With ``-verbose``, the incremental route prints its summary. The ECO's edits
touch 662 nets, and the update leaves two Metal4 edges over their adjusted
capacity:

::

   [INFO GRT-0752] Incremental routing of 662 nets left an overflow of 15. Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   Total          3806828         77326            2.03%             0 /  1 /  2

Both edges lie just above the south banks' pin edge, at (712.8, 972.0) and
(2426.4, 972.0) um, with a capacity of 3 and 2 tracks and one track over
each. Their nets are those of drivers that the load repair resized
(``rebuffer*`` and ``load_slew*`` cells), whose pins moved. The detailed
route that follows ends with no violation, as before.

Attempts
--------

.. table:: Attempts to clear the ECO's overflow

   ===============================================  ==================  =================================
   Change in the ECO stage                          Overflow (tracks)   Where
   ===============================================  ==================  =================================
   None (the update above)                          2                   two Metal4 edges above the south
                                                                        banks' pins
   Up to five more incremental rounds, each         1 after 5 rounds    one Metal4 edge at (2419.2, 972.0)
   removing the wires of the nets on the edges                          um, capacity 5, usage 6
   over capacity
   The same rounds, removing the wires of every     1 after 5 rounds    the same area; from round 3 on
   net whose guides pass within 30 um of those                          the search found no net's guides
   edges (262 nets in the first round)                                  there
   No layer adjustment at all in the ECO stage      2                   two Metal4 edges, at (705.6,
   (Metal4 and Metal5 at 0 instead of 0.05)                             849.6) and (2419.2, 972.0) um
   Every net's wires removed, then the global       1                   one Metal3 edge in the channel at
   route stage's own capacity (pin-access cuts)                         (1216.8, 1022.4) um, capacity 17,
   and a full route with 150 rounds                                     usage 18
   ===============================================  ==================  =================================

The incremental rounds keep every other net's wires, so the few nets that
must reach the bank pins there find no other way. Without the adjustment
two Metal4 edges near the same banks stay over, so the overflow is not an
effect of the track kept for via landings. The full route starts
again from the ECO's placement, with the hold and load cells it added, and
ends one track over at another place. None of the three reached zero, and
each of the last two would also replace the routing that sign-off passed
in run r14.

Decision
--------

The ECO stage keeps the incremental update and now reads its summary. It
stops on a missing summary, and on an overflow unless the router states
that every edge over its adjusted capacity still has free tracks, which is
the case here. It prints the overflow:

::

   eco: incremental global route 2 tracks over the adjusted capacity, no edge short of tracks

The final DEF is unchanged (sha256 6749ce1e). The check was seen to fail
on a route without the summary (``-verbose`` removed):

::

   Error: eco.tcl, 60 eco: no congestion summary after the incremental global route

A run with Metal2 and Metal4 cut by 0.97 before the update did not trip the
free-track condition: 3,862 edges ended 4,687 tracks over the adjusted
capacity, and the router still counted free tracks on all of them. That
condition therefore only catches an edge with no track left at all. The
overflow of 2 tracks against the adjusted capacity stays listed in the
README as an open item.

Sign-off of the commits after the release
-----------------------------------------

Before these changes, commit 9621964 (the release's design with the later
refactors of the scripts) was signed off from a clean clone with
``make signoff THREADS=4 SIGNOFF_ARGS="--record -j 10"``. It gave the same
final DEF as run r14 and every recorded figure equal to r14's
(``runs/r14_signoff.csv``), and every script of the project passed. It
took 53 min 36 s, 49 min of it in DRC, which shared the cores with
another sign-off run.

::

   PASS  drc          3 of 3 items passed, 2928 s
   SIGNOFF PASS rsc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not checked
-----------

The three attempts were judged at global route only. No detailed route or
sign-off ran on their layouts.
