# WAVELET-RSC rolling-shutter correction engine

`rsc_top` removes the row-by-row skew of a rolling-shutter mono sensor of up
to 1024 x 768 pixels at 8 bits. It integrates a gyro stream into one
homography per two-row group, solves for each output anchor the source row
whose exposure time matches it, and resamples the frame with a bilinear
filter at one output pixel per `core_clk` cycle, 100 Mpx/s at 100 MHz. The
block is hardened flat on IHP SG13G2 with eight 1024 x 32 two-port SRAMs as
line buffers, for the camera SoC's top level.

![Layout of rsc_top: two strips of four SRAMs, the logic channel between them, the PLL corner at the south-east](doc/images/layout.png)

*Final layout of run r14 (commit c4cab04), the same in run r17: Metal1 in grey, the Metal5 grid
and wires in blue, the TopMetal1 straps in orange. The eight SRAMs stand in
two strips with their pins facing the logic channel. The empty south-east
corner is the chip's PLL.*

## Status

**Release 1.0** is commit d2cca15, tagged `v1.0` (runs r14 and r15,
[runs/r14](runs/r14_release_signoff.rst), [runs/r15](runs/r15_release_bars.rst)).
The commits after it leave the RTL, the constraints and the final layout as
they were (final DEF sha256 6749ce1e), and add:

* in the interface, the exact edges at which each `tready` rises after a
  reset, the outcome of a BIST read of the word written at the same edge,
  and, in the integration notes, the scan capture sequence;
* bench checks of those rules, and random start states for the core-reset
  and gyro-reset runs;
* probes bound into the RTL that count gyro fallbacks against the timeout
  and check every register-file read port against a shadow copy;
* a check of the ECO stage's incremental global route
  ([runs/r16](runs/r16_eco_route.rst));
* corrections of the documents where they disagreed with the runs.

Commit 06cc5b8 holds all of them. From a clean clone of it with an empty
`build/`, `make signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"` gave
**SIGNOFF PASS** with every script of the project passing, in 51 min 23 s (run r17,
[runs/r17](runs/r17_signoff.rst)). Its recorded figures equal those of r14.
CI (`make ci`) passes from a clean clone with an empty home folder in about
7 minutes. Every figure below is from run r17. `signoff/pending` holds one
row of the project's own, `eco_route_overflow` (see the open items), and the
other weaknesses that remain are listed at the end.

| Target (specification) | Measured | Run (r17 at commit 06cc5b8) |
|---|---|---|
| Clock, `core_clk` 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack 0.941 ns (func, mbist), 2.911 ns (shift at 25 MHz, `scan_en` timed) | r17 |
| Hold at the fast corner, 50 ps uncertainty | hold slack 0.102 ns, every mode | r17 |
| Port budgets: pixel in 4.0 ns, pixel out 5.5 ns, gyro 9.0 ns, BIST 5.0 ns, scan 16 ns | met in every mode and corner (sign-off `sdc`, `constrained` and `slack`) | r17 |
| Slew, load and fanout limits | met (sign-off `electrical`, 28 of 28) | r17 |
| One output pixel per cycle sustained (at least 0.999) | 1.000 pixels per cycle over the workload's last frame | r17, bench `workload` |
| Gyro timeout: no fallback from a sender within 100 us, fallback 16,386 cycles after the FIFO last held a beat | no fallback with beats 99.84 us apart on time or up to 6,000 cycles late (probe: 0 fallbacks); after each stop the first fallback exactly 16,386 cycles after the FIFO last held a beat, the waiting row leaving 16,528 and 16,609 cycles after the last beat (16,384 to 16,650 allowed), `pixel_in_tready` low at most 17,374 cycles (bound 18,058) | r17, bench `counter_wrap`, `gyro_ahead_stop`, `make fallback-probe` |
| Gyro reset restarts gyro time once; frames of the old time base take the held angles | one restart per reset, video goes on, output equals the model | r17, bench `reset_gyro`, `make restart-probe` |
| Resets of 120 ns, alone and together, from a random start, stepped over a FIFO transfer; no port takes a transfer in reset | all pass against the model; 101 `tready` rises after a release, each at the edge that the interface gives | r17, bench `reset_core`, `reset_gyro`, `reset_both` |
| Register-file read port: registered data one cycle after its registered address, no added stage | RTL assertion `a_read_port` in every bench run; a probe against a shadow copy of the entries, 1.08 million port cycles in four runs, 0 errors, the old entry on each of 88 reads in the cycle of a write | r17, bench, `make regfile-probe` |
| Solver loop, one estimate to the next, 14 cycles at most | 12 cycles, RTL assertion in every bench run | r17, bench |
| Cell count, estimate about 32,000, locked ceiling 64,000 | 43,502 at synthesis against the corrected plan of 43,900 (sign-off counts 43,494); 54,064 placed | r17, specification's size table |
| Die area at most 6,158,546 um2 (outline frozen) | 3,139.20 x 1,961.82 um, 6,158,545 um2 | r17 |
| Utilization 52% (cells and macros over the core less the PLL keep-out) | 52.1% (the check allows half a point); sign-off's whole-core figure 49.0% | r17, `make final-floorplan-check` |
| Rectangle 1.6:1, PLL corner 20% x 30% free on every layer | 1.6001; nothing in the corner | r17, floorplan check |
| Static IR drop 3% per rail, of which the block takes 1% (10.8 mV at 1.08 V) | 4.0 mV inside the block, fed at its TopMetal1 pins (sign-off's 0.33% of 1.2 V, 0.37% of 1.08 V) | r17 |
| Grid on Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shape; TM2.bR check passes | r17, `make topmetal2-check` |
| Full scan, ten chains, within 10% within a clock | 9 chains of 710 to 711 on `core_clk`, 1 of 275 on `gyro_clk`; shift simulation passes on all ten | r17, `make scan-shift` |
| Global routing with no overflow before detailed routing | 0 tracks over capacity at both global routes of the flow; the ECO stage's incremental update 2 tracks over the adjusted capacity, with free tracks (open item) | r17, [runs/r16](runs/r16_eco_route.rst) |
| DRC (main and extra rules) and LVS | 0 markers; LVS clean | r17 |
| Coverage and mutants | lines 99.2%, branches 98.9%; 28 of 30 mutants caught, control 20 of 20 | r17 |
| Equivalence of the final netlist with the RTL | proved by `make equiv-final` (2,600 points, the resampler included), with the reference's x values as don't-care; sign-off's own check leaves 377 of 22,597 points to random cycles | r17 |

Every target of the specification and every locked limit in the table is
met in run r17. One rule of the flow is not: the ECO stage's incremental
global route starts its detailed route 2 tracks over the adjusted capacity.
It stands in `signoff/pending` as `eco_route_overflow` with its figure and
cause, and is open. The other open items are listed under "Open items and
weaknesses" below.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: function, number formats, gyro timeout, clocks, modes, size, floorplan, power and routing |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, resets, the gyro stream's limits, and what happens where requests meet |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | units, their signals, the solver's and mapper's schedules |
| [doc/design_review.rst](doc/design_review.rst) | faults found by the four review rounds and their fixes |
| [doc/integration.rst](doc/integration.rst) | what the chip's top level receives and must provide: views, clocks, resets, modes, chains, supplies, the gyro rule |
| [runs/README.rst](runs/README.rst) | the table of layout and sign-off runs, and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

## Building

You need the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow scripts'
IHP platform under `$FLOW_HOME` (for the cell views and extraction rules),
OpenROAD, KLayout and SBY for pictures, the GDS merge and the index proofs,
and the `signoff` command, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools are named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's lock, design, bench, coverage and mutants; synthesis, floorplan, scan and global placement with their checks; equivalence of that netlist with the RTL; the early sign-off of every mode; the floorplan and scan check |
| `make bench` | the testbench's twelve runs in the simulator, and the gyro restart, fallback and register-file probes |
| `make` | synthesis, every layout stage to the final GDS, the hand-off views, and the equivalence check of the placed netlist |
| `make views` | GDS, LEF, netlists with and without supplies, max-RC and min-RC SPEF, and an SDC with slow and fast Liberty for each mode under `build/rsc_top/views/`, each model checked against the block's own timing |
| `make signoff` | everything above, then `signoff run signoff/rsc_top.toml`, then the project's own checks; `SIGNOFF_ARGS` passes options such as `--record` |
| `make signoff-scripts` | the project's own checks alone (see below) |

Give `THREADS=N` to pin the thread count. `build/` may be a link to a cache
folder. A stage is rebuilt when the content of its inputs changes.

## Project checks

Sign-off measures most targets. These scripts cover the rest, and each was
seen to fail once on a bad input:

| Check | Script | Target |
|---|---|---|
| no control output unknown after reset, in four states | `tb/xcheck_tb.sv` | `make xcheck` |
| scan shift through all ten chains of the final netlist | `tb/scan_tb.sv`, `scripts/scan_lengths.py` | `make scan-shift` |
| utilization by the 52% rule, keep-out, pin sides, macro strips, chains, layers | `scripts/check_floorplan.py` | `make floorplan-check`, `make final-floorplan-check` |
| TopMetal2 spacing beside wide lines (TM2.bR) | `scripts/check_topmetal2.py` | `make topmetal2-check` |
| the final routed netlist equal to the RTL in full, resampler included | equivalence job in `tools/tools.mk`, `tools/check_x_reads.py` | `make equiv-final` |
| array reads past the end unreachable after reset | `formal/index_bounds.sby` | `make index-bounds` |
| no register that drives no functional logic, in the synthesized and final netlists | `scripts/dead_registers.py` | `make dead-registers` |
| global routing with no overflow before detailed routing, with cuts derived from the pins | `flow/global_route.tcl` | `make final` |
| the ECO's incremental global route: no edge without a free track (see open items) | `flow/eco.tcl` | `make final` |
| every capture flip-flop inside its region before the regions are dropped | `flow/eco.tcl` | `make final` |
| the integrator restarts once per gyro reset | `tb/gyro_restart_probe.sv` | `make restart-probe` |
| no fallback with the gyro on time or late within its limits, the first fallback of a stop exactly 16,386 cycles after the FIFO last held a beat | `tb/gyro_fallback_probe.sv` | `make fallback-probe` |
| each register-file read port against a shadow copy built from the write port, the old entry on a read in the cycle of its write | `tb/pose_file_read_probe.sv` | `make regfile-probe` |
| register-file read latency, solver loop of 14 cycles at most, pose writes outside windows in flight, the gyro wait count | assertions in the RTL, active in every bench run | `make bench` |
| insertion delay and skew of each clock at each corner | `flow/clock_report.tcl` | `make clock-report` |
| max-RC and min-RC SPEF at 1.12 and 0.88 times the nominal total capacitance | `scripts/scale_spef.py` | `make views` |
| timing models within 20 ps of the routed block's derated timing at sample ports of every interface, mode and corner, with the corner's SPEF; refuses models of the other RC corner | `scripts/check_models.py`, `flow/model_check.tcl` | `make views`, `make model-check-swapped` |

Flat timing across a hierarchy does not apply: the block is flat.

## RTL freeze and later changes

The RTL was frozen at commit 74fb2ad, and the outline with it: 3,139.20 x
1,961.82 um, a die area of 6,158,545 um2, now a locked goal. The outline has
not changed. The RTL changed afterwards only for stated reasons: the gyro
timeout (review item DR-20) and the review items it raised (DR-24, DR-27),
the shared `pose_projection` module of the solver and the mapper (proved
equal to the RTL before it, [runs/r13](runs/r13_shared_projection.rst)), and
the start value of the assertion monitors. Synthesis gives 43,502 cells
(sign-off counts 43,494), against the plan of 43,900 in the specification's
size table.

## Open items and weaknesses

* **Margins against r10.** Setup slack fell from 1.111 to 0.941 ns, hold
  slack from 0.126 to 0.102 ns, shift setup from 3.577 to 2.911 ns, and the
  static drop rose from 0.5 to 4.0 mV (0.045% to 0.33%). The spread
  placement that routes with no overflow needs a larger clock tree
  (insertion delay +0.36 ns at the slow corner), and hold repair on the
  memory-test ports and `scan_out` adds delay cells.
  [runs/r14](runs/r14_release_signoff.rst) traces each figure to its paths.
  Every figure stays within its limit.
* **ECO route** (`signoff/pending`, `eco_route_overflow`). The ECO stage's incremental global route ends 2 tracks
  over the adjusted capacity on two Metal4 edges above the south banks' pin
  edge. Both edges have free tracks, and detailed routing ends with no
  violation. More incremental rounds and a full route of every net in the
  ECO stage each left one track over ([runs/r16](runs/r16_eco_route.rst)).
  The stage stops only on an edge without a free track, a condition that a
  run with Metal2 and Metal4 cut by 0.97 still did not trip.
* **Gyro streams outside the sender's limits.** The gyro timeout answers a
  stopped stream. A stream whose beats keep coming while its time lags the
  rows holds the rows and the input until gyro time covers them, without a
  bound (review item DR-25); the specification states the sender's limits.
  A beat that meets the timeout in the same cycle may go either way (DR-32),
  which no test reaches. Beats at the full 100 us interval leave a frame's
  last group waiting into the next frame, and `counter_wrap`'s frames of
  1024 x 39 pixels run at 0.985 pixels per cycle (the specification gives
  the 0.4 us margin).
* **Mutants.** 28 of 30 drawn mutants are caught (the bar is 26), and all 20
  control mutants. The two survivors are argued unreachable from the ports:
  a write enable of bank 2 that can only rewrite the word it already holds
  (`line_buffer.sv:39`), and the reset value of the current configuration
  bank's `cx`, which every start of frame reloads from a register with the
  same reset value (`config_decoder.sv:139`). The test that catches the
  mapper's offset mutant in `config_change` reaches its three-cycle spacing
  through output holds found by simulation, which a change of the output's
  latency could move.
* **Equivalence.** Sign-off's RTL check leaves 377 of 22,597 compare points
  (the resampler's filtered pixels) to 20,000 random cycles. The project's
  `equiv-final` proves the final netlist equal to the RTL with the
  reference's x values as don't-care. Reads past an array's end are proved
  unreachable (`make index-bounds`). The reference's 19 other x constants,
  defaults of parallel choices, are not proved unobservable.
* **Bench time.** The twelve runs took 46 s in run r17, with other runs on
  the machine, and 34.5 s alone, against sign-off's guidance of 40 s.
  `counter_wrap` alone runs 8.3 million cycles to reach the wrap of the
  running counts. In `make bench`, the simulator's random-start runs drop
  the design's assertions, which sign-off's Verilator runs keep.
* **Capture regions.** The final database carries no placement regions.
  The ECO stage checks every capture flip-flop inside its region and then
  drops the regions, because the rows cut at the gaps' ends leave two rows
  at one height, which the placement checker's region map cannot take.
* **Timing models.** The models are written without a driving cell, so
  they stand slightly below sign-off's timing behind `sg13g2_buf_4`.
  Their minimum period, pulse width and falling-edge clock tree arcs are
  not compared with the block's timing. The derates in their delay arcs are
  applied to the written tables by `scripts/derate_model.py`, because the
  router writes those arcs without them ([runs/r18](runs/r18_models.rst)).
* **Not checked.** Metal density (the chip adds fill), the SRAMs' insides
  (the kit's black boxes), TopMetal2 over the block, and the drop of the
  chip's grid, which adds to the block's. The bench checks the edge at which
  `gyro_in_tready` rises after a core reset, not the 80 ns figure, which
  follows from it at the nominal clock periods.
* The ECO's load repair also upsizes some large drivers whose own limit is
  higher than the lowered one ([runs/r07](runs/r07_load_eco.rst)).
