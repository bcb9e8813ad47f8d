Runs
====

Each row is a layout or sign-off run that decided something. Setup and hold
are the worst slacks, from sign-off where it ran and otherwise from the
flow's own extraction at the end of the run. Overflow is global routing's
count of gcell edges over their adjusted capacity before detailed routing.
Up to r10 every such edge had free tracks, and from r12 on the flow stops on
any. DRC is the router's final violation count, and sign-off's DRC where
it ran. Area is the placed standard cells without fill.

.. list-table::
   :header-rows: 1
   :widths: 6 10 20 9 9 9 12 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - r01
     - 6110e12
     - ECO and GDS, no sign-off
     - -0.24
     - not recorded
     - -0.07
     - not recorded
     - 0 router
     - 1.068
   * - r03
     - 74fb2ad
     - sign-off timing and layout
     - 0.81
     - 0
     - -0.022
     - not recorded
     - 0 router
     - 0.847
   * - r04
     - f35e748
     - ECO, flow figures
     - 0.15
     - 0
     - 0.07
     - not recorded
     - 0 router
     - 0.847
   * - r05
     - affe18b
     - ECO, flow figures
     - 0.15
     - 0
     - 0.06
     - 245 edges
     - 0 router
     - 0.841
   * - r06
     - affe18b
     - whole sign-off
     - 1.108
     - 0
     - 0.030
     - 245 edges
     - 0 router, 0 sign-off
     - 0.841
   * - r07
     - 2ca5726 to 8167ed6
     - ECO, flow figures
     - 0.15
     - 0
     - 0.14
     - 233 edges
     - 0 router
     - 0.841
   * - r08
     - 8167ed6
     - whole sign-off
     - 1.111
     - 0
     - 0.126
     - 233 edges
     - 0 router, 0 sign-off
     - 0.843
   * - r09
     - d690560
     - sign-off timing; whole run stopped at a crossings failure
     - 1.111
     - 0
     - 0.126
     - 233 edges
     - 0 router
     - 0.843
   * - r10
     - 1dd93e0
     - whole sign-off
     - 1.111
     - 0
     - 0.126
     - 233 edges
     - 0 router, 0 sign-off
     - 0.843
   * - r12
     - 4ba4c1a
     - sign-off timing and clocks
     - 0.803
     - 0
     - 0.067
     - 0 edges
     - 0 router
     - 0.843
   * - r14
     - c4cab04
     - whole sign-off, release 1.0, from a clean clone
     - 0.941
     - 0
     - 0.102
     - 0 edges
     - 0 router, 0 sign-off
     - 0.863
   * - r15
     - d2cca15
     - whole sign-off under the release bars, from a clean clone
     - 0.941
     - 0
     - 0.102
     - 0 edges
     - 0 router, 0 sign-off
     - 0.863
   * - r16
     - 9621964
     - whole sign-off, from a clean clone; ECO route attempts at global route
     - 0.941
     - 0
     - 0.102
     - 0 edges; ECO update 2 tracks
     - 0 router, 0 sign-off
     - 0.863
   * - r17
     - 06cc5b8
     - whole sign-off, from a clean clone
     - 0.941
     - 0
     - 0.102
     - 0 edges; ECO update 2 tracks
     - 0 router, 0 sign-off
     - 0.863
   * - r19
     - 66bc727
     - timing report by path group at the sign-off RC corners, layout of r17, no sign-off
     - 0.982
     - 0
     - 0.066
     - not rerun, final DEF of r17
     - not rerun, final DEF of r17
     - 0.863
   * - r20
     - f118e5a
     - layout runs for spares, the ECO's route and hold; timing report at the RC corners, no sign-off
     - 1.049
     - 0
     - 0.100
     - 0 edges; ECO update 0
     - 0 router
     - 0.872
   * - r21
     - f118e5a
     - whole sign-off from a clean clone; failed on the spare tie nets' names
     - 1.064
     - 0
     - 0.104
     - 0 edges; ECO update 0
     - 0 router, 0 sign-off
     - 0.872
   * - r21
     - 8dab0ca
     - whole sign-off from a clean clone, SIGNOFF PASS
     - 1.064
     - 0
     - 0.104
     - 0 edges; ECO update 0
     - 0 router, 0 sign-off
     - 0.872
   * - r22
     - 6795879
     - whole sign-off under the release bars, from a clean clone
     - 1.064
     - 0
     - 0.104
     - 0 edges; ECO update 0
     - 0 router, 0 sign-off
     - 0.872
   * - r23
     - 82c9012
     - metal-only ECO of a trial edit list; sign-off's layout, frozen, DRC, LVS, slack and electrical checks
     - 1.064
     - 0
     - 0.104
     - 0 edges
     - 0 router, 0 sign-off
     - 0.872

   * - r24
     - aecc0f7
     - release 1.1, the metal-only ECO: whole sign-off of both releases from a clean clone, SIGNOFF PASS for each
     - 1.064
     - 0
     - 0.106
     - 0 edges (patch route)
     - 0 router, 0 sign-off
     - 0.872

   * - r25
     - 051a838
     - release 1.1 and release 1.0.1 under the release bars, from a clean clone, SIGNOFF PASS for each
     - 1.064
     - 0
     - 0.106
     - 0 edges (patch route)
     - 0 router, 0 sign-off
     - 0.872

   * - r26
     - b037827
     - release 1.2 trials: gated RTL laid out, sign-off's slack, power, clocks and electrical groups
     - 0.986
     - 0
     - 0.095
     - 0 edges
     - not run
     - not recorded

   * - r27
     - 6dd3448
     - release 1.2, whole sign-off from a clean clone, stopped on a slew miss
     - 0.243
     - 0
     - 0.138
     - 0 edges
     - 0 router, sign-off's DRC not run
     - not recorded

   * - r28
     - c2bb327
     - release 1.2, whole sign-off from a clean clone, SIGNOFF PASS, 30.53 mW
     - 0.243
     - 0
     - 0.138
     - 0 edges
     - 0 router, 0 sign-off
     - 0.863

   * - r29
     - 19d4029
     - release 1.2 under the release bars, from a clean clone, SIGNOFF PASS, record 17 of 17
     - 0.243
     - 0
     - 0.138
     - 0 edges
     - 0 router, 0 sign-off
     - 0.863

   * - r30
     - 3610759 with trial edits
     - six placement trials for the clock gates and the gap's mouths, stopped at global route; no sign-off
     - not reached
     - not reached
     - not reached
     - 1 to 4 tracks in every trial
     - not run
     - not recorded

   * - r31
     - f605ec4
     - the commits after release 1.2 under the release bars, from a clean clone, SIGNOFF PASS, record 17 of 17
     - 0.243
     - 0
     - 0.138
     - 0 edges
     - 0 router, 0 sign-off
     - 0.863

   * - r32
     - 46492c3 with the new case
     - a bench case for the frame period's upper bits; sign-off's bench, faults, mutants and coverage groups
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - r33
     - e02cdb1
     - the new bench cases under the release bars, from a clean clone, SIGNOFF PASS, record 17 of 17, faults 22 of 22
     - 0.243
     - 0
     - 0.138
     - 0 edges
     - 0 router, 0 sign-off
     - 0.863
   * - r34
     - 11fb776
     - 120 MHz layout trials at global route, the last to the final stage; sign-off timing checks only
     - 0.057 (120 MHz, sign-off, an earlier trial)
     - 0
     - 0.072
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router
     - not recorded
   * - r35
     - f5be2ee
     - functional metal-only ECO trial on r28's layout, flow timing of the ECO at 10 and 8.333 ns
     - 0.255 (-1.412 at 8.333 ns, outside the ECO's paths)
     - not recorded
     - 0.126
     - 0 edges (ECO route)
     - 0 router
     - 0.863
   * - r36
     - 2c53033
     - release 1.3 from a clean clone, SIGNOFF PASS at 100 MHz and at 120 MHz, goals met, every project script passing
     - 0.967 (100 MHz), 0.169 (120 MHz)
     - 0
     - 0.064
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router, 0 sign-off
     - 0.847
   * - r37
     - 28895a6 (v1.3)
     - release 1.3 under the release bars at both grades from a clean clone, SIGNOFF PASS, record 17 of 17 each, faults 22 of 22
     - 0.967 (100 MHz), 0.169 (120 MHz)
     - 0
     - 0.064
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router, 0 sign-off
     - 0.847
   * - r38
     - 62d92da and trials
     - area trials on release 1.3's outline, ECO stage, no sign-off
     - 0.163 (c1, 120 MHz, flow)
     - 0
     - 0.059 (flow)
     - 0 edges
     - not run
     - 0.770
   * - r39
     - 8c0c5a7 and trials
     - layout trials in release 1.4's outline, ECO stage, no sign-off
     - 0.174 (p9, 120 MHz, flow)
     - 0
     - 0.084 (flow)
     - 0 edges, and 0 with every cut 5% deeper (2 tracks at 8%)
     - 0 router
     - 0.774
   * - r40
     - 5030ca1
     - clean clone; stopped at the model check in ``make views`` (24.3 ps against 20 ps), no sign-off
     - not run
     - not run
     - not run
     - 0 edges
     - 0 router
     - 0.774
   * - r41
     - 0f206f6 and trials
     - clock gates at their registers, ECO stage, no sign-off
     - 0.137 (g4, 120 MHz, flow)
     - 0
     - 0.059 (flow)
     - 0 edges, and 0 with every cut 5% deeper (1 track at 8%)
     - 0 router
     - 0.775
   * - r42
     - ea5e5cf
     - clean clone; stopped by hand during sign-off's bench, since the pin order of commit adedc64 changes the layout
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
   * - r43
     - adedc64
     - clean clone; sign-off at 100 MHz failed its clock check (189 ps of slew against 150 ps at the typical corner on 7 capture pins) and was stopped after 25 checks
     - 0.190 (120 MHz, flow)
     - 0
     - 0.092 (flow)
     - 0 edges, and 0 with every cut 5% and 8% deeper
     - 0 router
     - 0.779
   * - r44
     - 15df7b1
     - clean clone; sign-off at 100 MHz failed its faults check on a renamed patch (28 of 29 checks passed), and memory test's setup read 50.02 ps apart between the flow and sign-off
     - 0.634 (100 MHz, mbist)
     - 0
     - 0.091
     - 0 edges, and 0 with every cut 5% and 8% deeper
     - 0 router, 0 sign-off
     - 0.779
   * - r45
     - e0d3049
     - clean clone beside the lock; stopped by hand in the layout, since r44's figures had shown the 50 ps miss
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
   * - r46
     - 86a4447
     - release 1.4 from a clean clone beside the lock, SIGNOFF PASS at 100 MHz and at 120 MHz, every goal met but the placed area's, every project script passing but the route margin (1 track over with every cut 5% deeper)
     - 0.683 (100 MHz), 0.164 (120 MHz)
     - 0
     - 0.087
     - 0 edges; 1 track with every cut 5% deeper, 0 at 8%
     - 0 router, 0 sign-off
     - 0.776
   * - r47
     - 6149921
     - release 1.4 (tag ``v1.4``) from a clean clone beside the lock under the release bars, SIGNOFF PASS at both grades with record 17 of 17 each and r46's final DEF, every project script passing but the route margin, as in r46
     - 0.683 (100 MHz), 0.164 (120 MHz)
     - 0
     - 0.087
     - 0 edges; 1 track with every cut 5% deeper
     - 0 router, 0 sign-off
     - 0.776
   * - r48
     - 8323fa0
     - trials of the dense tiles' spread at the global route on the working tree (five, A to E); D ran on to the final stage and sign-off's slack and electrical checks
     - 0.614 (100 MHz), 0.173 (120 MHz), sign-off's slack check
     - 0
     - 0.087
     - 0 edges, and 0 with every cut 5% and 8% deeper (D)
     - 0 router
     - 0.775
   * - r49
     - 3613df2
     - release 1.4.1 from a clean clone beside the lock, SIGNOFF PASS at 100 MHz and at 120 MHz, every goal met but the placed area's, every project script passing
     - 0.614 (100 MHz), 0.174 (120 MHz)
     - 0
     - 0.087
     - 0 edges, and 0 with every cut 5% and 8% deeper
     - 0 router, 0 sign-off
     - 0.775
   * - r50
     - 121b154
     - release 1.4.1 (tag ``v1.4.1``) from a clean clone beside the lock under the release bars, ended by a restart of the machine during the 120 MHz configuration's checks, after SIGNOFF PASS with record 17 of 17 at 100 MHz; not counted
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - r51
     - 121b154
     - release 1.4.1 (tag ``v1.4.1``) from a clean clone beside the lock under the release bars, SIGNOFF PASS at both grades with record 17 of 17 each and r49's final DEF, every project script passing
     - 0.614 (100 MHz), 0.174 (120 MHz)
     - 0
     - 0.087
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router, 0 sign-off
     - 0.775
   * - r52
     - 09a6f63 (working tree)
     - the designed core_clk trunk on release 1.4.1's placement, six trials to the final stage: 7 to 10 levels, mean arrival 1.660 ns and skew 0.160 ns at the slow corner, flow's final slack
     - 0.606 (100 MHz), 0.110 (120 MHz)
     - 0
     - 0.048
     - 0 edges
     - 0 router
     - 0.797
   * - r53
     - 550f015
     - no layout: the flow's shift setup against sign-off's on run r49's outputs, traced to the timers' reading of a port budget's reference register
     - 2.226 flow, 2.320 sign-off (shift)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r54
     - 8775a75
     - the first designed trunk from a clean clone beside the lock, SIGNOFF PASS at both grades; clock tree 11.87 mW; project scripts not read
     - 0.588 (100 MHz), 0.204 (120 MHz)
     - 0
     - 0.040
     - 0 edges
     - 0 router, 0 sign-off
     - 0.797
   * - r55
     - cf337e2 to 77716cc
     - second round of the trunk, twenty builds to the final stage: buffered gate enables, smaller tree cells, ECO scripts routed one at a time; skew 0.267 ns, clock tree 9.03 mW
     - 0.969 (mbist), 0.201 (120 MHz), flow's table
     - 0
     - 0.024
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router
     - 0.777
   * - r56
     - 8775a75 (frozen copy)
     - memory-test port paths traced on run r52's layout, and a changed flow built in a build of its own
     - 1.379 (mbist), 0.038 (120 MHz), flow's table
     - 0
     - 0.055
     - 0 edges
     - 0 router
     - n/a
   * - r57
     - 77716cc
     - release 1.5 from a clean clone beside the lock, SIGNOFF PASS at both grades, recorded; final DEF a285716d
     - 0.933 (100 MHz), 0.259 (120 MHz)
     - 0
     - 0.033
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router, 0 sign-off
     - 0.777
   * - r59
     - e7fcbc6
     - release 1.5 from a clean clone beside the lock under the release bars, SIGNOFF PASS at both grades with record 17 of 17 each and r57's final DEF; clock-report and slack-against-signoff fail on the listed misses
     - 0.933 (100 MHz), 0.259 (120 MHz)
     - 0
     - 0.033
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router, 0 sign-off
     - 0.777
   * - r61
     - 2392861
     - release 1.5 rebuilt in a build of its own (DEF a285716d) and sign-off's timing checks at both grades; the final table's 60 ps traced to the layout tool's extraction, and the table timed on the open extractor's parasitics
     - 0.934 (mbist), 0.259 (120 MHz), flow's table after the change
     - 0
     - 0.032
     - 0 edges
     - 0 router
     - 0.777
   * - r62
     - cadbcec to faca9ab
     - the gyro lag change laid out: 3 and 2 tracks over at the south slots with release 1.5's flow, the test multiplexers above the south mouth, a delay cell in every SRAM read clock; final stage reached, DEF da72d7dd; port-path nets 518 of 2,171 over 0.35 ns
     - 1.210 (mbist), 0.230 (120 MHz), flow's table
     - 0
     - 0.071
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router
     - 0.779
   * - r63
     - 9cbdae6
     - sign-off from a clean clone beside the lock: the 100 MHz configuration failed on the gate proof's faults alone; final DEF da72d7dd
     - 1.210 (100 MHz)
     - 0
     - 0.071
     - 0 edges
     - 0 router, 0 sign-off
     - 0.779
   * - r64
     - 1c489f6
     - release 1.6 from a clean clone beside the lock, SIGNOFF PASS at both grades, recorded; final DEF da72d7dd
     - 1.210 (100 MHz), 0.230 (120 MHz)
     - 0
     - 0.071
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router, 0 sign-off
     - 0.779
   * - r66
     - 7d2c029, trials to 1d91b2b
     - the gyro restart change from a clean clone: stopped at the ECO stage, 5 tracks over in a slot; trials on its netlist, the last (register file region and a second load repair) reached the end, DEF 6a9420af
     - 0.654 (mbist), 0.089 (120 MHz), flow's table of the last trial
     - 0
     - 0.064
     - 0 edges in the last trial; 561, 172, 2 and 1 in others
     - 0 router in the last trial
     - 0.790
   * - r67
     - 1d91b2b
     - sign-off from a clean clone beside the lock: the 100 MHz configuration failed on one fault alone, the 120 MHz one passed; project scripts; final DEF 6a9420af
     - 0.654 (100 MHz), 0.089 (120 MHz)
     - 0
     - 0.064
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router, 0 sign-off
     - 0.790
   * - r68
     - 9f6aad5
     - release 1.6.1 from a clean clone beside the lock, SIGNOFF PASS at both grades, recorded; final DEF 6a9420af
     - 0.654 (100 MHz), 0.089 (120 MHz)
     - 0
     - 0.064
     - 0 edges
     - 0 router, 0 sign-off
     - 0.790
   * - r69
     - 3a68294, trials to 419a1ee
     - the held count's clear from a clean clone: stopped in the clock tree stage on bank 4's read clock, then at the global route, 2 tracks over at the east slot's south end; trials on its netlist, the last (south band's east end kept clear) reached the end, DEF 9fb4af86
     - 1.072 (mbist), 0.218 (120 MHz), flow's table of the last trial
     - 0
     - 0.069
     - 0 edges in the last trial; 2 and 1 in others
     - 0 router in the last trial
     - 0.792
   * - r71
     - 7c835a2
     - sign-off from a clean clone beside the lock, SIGNOFF PASS at both grades, recorded; the final floorplan check failed on a flip-flop that the ECO had sized up; final DEF 9fb4af86
     - 1.071 (100 MHz), 0.218 (120 MHz)
     - 0
     - 0.069
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router, 0 sign-off
     - 0.792
   * - r72
     - 971f28a
     - release 1.6.2 from a clean clone beside the lock, SIGNOFF PASS at both grades, recorded; final DEF 49f8d3b7
     - 1.071 (100 MHz), 0.218 (120 MHz)
     - 0
     - 0.069
     - 0 edges, and 0 with every cut 5% deeper
     - 0 router, 0 sign-off
     - 0.792

Records
-------

* `r01 <r01_first_layout.rst>`_: first layout, 56,622 cells, outline too small
* `r02 <r02_synthesis_size.rst>`_: cell count by unit over three RTL rounds
* `r03 <r03_first_signoff.rst>`_: first sign-off of timing and layout
* `r04 <r04_hold_eco.rst>`_: hold repair in the ECO stage
* `r05 <r05_outline_freeze.rst>`_: outline frozen at RTL freeze
* `r06 <r06_signoff_full1.rst>`_: first whole sign-off
* `r07 <r07_load_eco.rst>`_: load repair in the ECO stage
* `r08 <r08_signoff_pass.rst>`_: first passing sign-off
* `r09 <r09_shift_timing.rst>`_: scan_en timed in shift mode
* `r10 <r10_signoff_final.rst>`_: sign-off of the final design
* `r11 <r11_dead_registers.rst>`_: registers that drive no functional logic
* `r12 <r12_route_capacity.rst>`_: global-route capacity from the real blockage
* `r13 <r13_shared_projection.rst>`_: the shared pose projection proved equal to the RTL before it
* `r14 <r14_release_signoff.rst>`_: sign-off of release 1.0, with the closure since r10
* `r15 <r15_release_bars.rst>`_: release 1.0 under the release bars, figures compared with r14's record
* `r16 <r16_eco_route.rst>`_: overflow of the ECO stage's incremental global route, and the sign-off of the commits after the release
* `r17 <r17_signoff.rst>`_: sign-off with the checks added after release 1.0
* `r18 <r18_models.rst>`_: timing models at the sign-off RC corners, derated in every arc
* `r19 <r19_path_groups.rst>`_: worst setup and hold path of each path group and of the solver loop
* `r20 <r20_spares_eco.rst>`_: spare cells, the ECO's incremental route and the memory-test hold repair
* `r21 <r21_signoff.rst>`_: sign-off of release 1.0.1, and the failed attempt before it
* `r22 <r22_release_bars.rst>`_: release 1.0.1 under the release bars
* `r23 <r23_metal_eco_trial.rst>`_: the metal-only ECO stage on a trial edit list
* `r24 <r24_release_1_1.rst>`_: release 1.1, the gyro lag bound as a metal-only ECO, and its sign-off
* `r25 <r25_release_bars.rst>`_: release 1.1 under the release bars
* `r26 <r26_power_recovery.rst>`_: release 1.1's power by unit and kind, and the trials of release 1.2
* `r27 <r27_signoff_slew.rst>`_: first sign-off of release 1.2, stopped on a slew miss of a tie net's inverter tree
* `r28 <r28_release_1_2.rst>`_: sign-off of release 1.2
* `r29 <r29_release_bars.rst>`_: release 1.2 under the release bars
* `r30 <r30_gate_placement.rst>`_: the clock gates at their registers and the route margin at the middle gap's mouths, tried at global route
* `r31 <r31_release_bars.rst>`_: the commits after release 1.2 under the release bars
* `r32 <r32_frame_period_case.rst>`_: a bench case for the frame period's upper bits, which catches a survivor of the mutant draw
* `r33 <r33_release_bars.rst>`_: the release bars with the new bench cases and faults
* `r34 <r34_layout_120.rst>`_: the layout at 120 MHz, its route margin at the south mouth, and the SRAM read clock, tried at global route
* `r35 <r35_eco_gated_spares.rst>`_: a functional metal-only ECO trial on a spare flip-flop behind its gate, timed at both speed grades
* `r36 <r36_release_1_3.rst>`_: sign-off of release 1.3 at 100 and 120 MHz, with release 1.2's layout timed at 8.333 ns
* `r37 <r37_release_bars.rst>`_: release 1.3 under the release bars at both grades
* `r38 <r38_area_trials.rst>`_: release 1.4's area measures, tried on release 1.3's outline
* `r39 <r39_outline_trials.rst>`_: the layout in release 1.4's outline: route margin at the narrower gap and the SRAM read clocks
* `r40 <r40_model_check.rst>`_: first clean build of release 1.4, stopped at the model check
* `r41 <r41_gate_placement.rst>`_: the clock gates at their registers, tried again in release 1.4
* `r43 <r43_clock_slew.rst>`_: sign-off of release 1.4 stopped on the capture clocks' slew, and the eco trial on its layout
* `r44 <r44_faults_and_slew.rst>`_: sign-off of release 1.4 failed on a renamed fault patch, and the flow's slack 50 ps from sign-off's on memory test
* `r46 <r46_release_1_4.rst>`_: sign-off of release 1.4 at 100 and 120 MHz, with tables against release 1.3
* `r47 <r47_release_bars.rst>`_: release 1.4 under the release bars at both grades
* `r48 <r48_pin_spread.rst>`_: the route margin of release 1.4's layout, and the dense tiles spread at placement
* `r49 <r49_release_1_4_1.rst>`_: sign-off of release 1.4.1 at 100 and 120 MHz, with tables against release 1.4
* `r51 <r51_release_bars.rst>`_: release 1.4.1 under the release bars at both grades, and run r50 before it, ended by a restart
* `r52 <r52_clock_trunk.rst>`_: the designed trunk of core_clk, its trials and figures against release 1.4.1
* `r53 <r53_shift_gap.rst>`_: the flow's shift setup 94 ps under sign-off's, and the comparison in every mode at both corners
* `r54 <r54_trunk_signoff.rst>`_: sign-off of the first designed trunk at both grades
* `r55 <r55_tree_second_round.rst>`_: the trunk's second round: gate enables, tree cells, slew aim, ECO routing, and what was taken back
* `r56 <r56_test_port_paths.rst>`_: the memory-test port paths traced, and a changed flow for them
* `r57 <r57_release_1_5.rst>`_: sign-off of release 1.5 at 100 and 120 MHz, with figures against release 1.4.1
* `r59 <r59_release_bars.rst>`_: release 1.5 under the release bars at both grades
* `r60 <r60_gyro_queue_and_reset.rst>`_: queued gyro samples and the lag state at a gyro reset, reproduced and mended in simulation
* `r61 <r61_slack_extraction.rst>`_: the final table's 60 ps under sign-off, traced to the extraction
* `r62 <r62_test_port_placement.rst>`_: the gyro lag change laid out, with the test multiplexers above the south mouth
* `r63 <r63_signoff_faults.rst>`_: sign-off of the gyro lag change, stopped on the gate proof's faults
* `r64 <r64_release_1_6.rst>`_: sign-off of release 1.6 at 100 and 120 MHz, with figures against release 1.5
* `r65 <r65_beats_per_group.rst>`_: gyro beats a group at one pixel a cycle, measured on the workload at 12 and 16 entries
* `r66 <r66_restart_count_layout.rst>`_: the gyro restart change laid out, the ECO's route over in a slot, and the register file's region
* `r67 <r67_signoff_restart_fault.rst>`_: sign-off of the gyro restart change, stopped on one fault, and the project scripts on its layout
* `r68 <r68_release_1_6_1.rst>`_: sign-off of release 1.6.1 at 100 and 120 MHz, with figures against release 1.6
* `r69 <r69_restart_held_count_layout.rst>`_: the held count's clear laid out, the SRAM read clock climb and the south band's east pocket
* `r71 <r71_signoff_eco_flop.rst>`_: sign-off of the held count's clear, and the final floorplan check stopped by an ECO-sized flip-flop
* `r72 <r72_release_1_6_2.rst>`_: sign-off of release 1.6.2 at 100 and 120 MHz, with figures against release 1.6.1

``signoff.csv`` holds the figures of the last run recorded with
``signoff run --record``: run r72 for ``rsc_top`` (release 1.6.2 at
100 MHz) and ``rsc_top_120`` (at 120 MHz). ``r68_signoff.csv`` keeps run
r68's (release 1.6.1), ``r64_signoff.csv`` run
r64's (release 1.6), ``r57_signoff.csv`` run
r57's (release 1.5), ``r49_signoff.csv`` run
r49's (release 1.4.1), ``r46_signoff.csv`` run
r46's (release 1.4), ``r36_signoff.csv`` run r36's
(release 1.3) and ``r28_signoff.csv`` run r28's (release 1.2).
``r21_signoff.csv`` keeps run r21's (release 1.0.1), which ``make
timing-report`` compares a new layout against, ``r24_signoff.csv`` run r24's
for ``rsc_top_eco`` (release 1.1), and ``r17_signoff.csv`` and
``r14_signoff.csv`` those of runs r17 and r14.

``make timing-report``, which ``make signoff`` runs among the project's
scripts, writes ``build/rsc_top/timing/groups.rst``: the worst path of each
path group and of the solver loop's hops in every mode and corner. From r19
on, every sign-off record takes that section in whole.
