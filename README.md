# WAVELET-RSC rolling-shutter correction engine

`rsc_top` removes the row-by-row skew of a rolling-shutter mono sensor of up
to 1024 x 768 pixels at 8 bits. It integrates a gyro stream into one
homography per two-row group, solves for each output anchor the source row
whose exposure time matches it, and resamples the frame with a bilinear
filter at one output pixel per `core_clk` cycle, 100 Mpx/s at 100 MHz. The
block is hardened flat on IHP SG13G2 with eight 1024 x 32 two-port SRAMs as
line buffers, for the camera SoC's top level.

![Layout of rsc_top: two strips of four SRAMs, the logic channel between them, the PLL corner at the south-east](doc/images/layout.png)

*Final layout of run r21 (commit 8dab0ca): Metal1 in grey, the Metal5 grid
and wires in blue, the TopMetal1 straps in orange, and the 81 spare cell
groups marked in red. The eight SRAMs stand in two strips with their pins
facing the logic channel. The empty south-east corner is the chip's PLL.*

## Status

**Release 1.0.1** is commit 6795879, tagged `v1.0.1`. Release 1.0 (tag `v1.0`,
commit d2cca15) stays buildable from its tag. The RTL and the constraints
are those of release 1.0. Release 1.0.1 adds:

* spare cell groups for fixes in the metal layers alone: 81 groups, 756
  cells, within about 150 um of every logic cell, with the spare
  flip-flops on the root clocks (the plan's section on spare cells,
  [runs/r20](runs/r20_spares_eco.rst));
* an ECO stage whose incremental global route ends with no overflow and
  stops on any, since its load repair now judges each driver by its own
  limit ([runs/r20](runs/r20_spares_eco.rst));
* a hold repair that leaves the port buffers alone and lets no delay cell
  drive more than four loads ([runs/r20](runs/r20_spares_eco.rst));
* timing models at sign-off's corners, slow from a max-RC SPEF and fast from
  a min-RC SPEF, with the 5% derates in every arc, and both SPEFs in the
  hand-off ([runs/r18](runs/r18_models.rst), the integration notes);
* the worst setup and hold path of every path group and of the solver
  loop, in every mode and corner, in each sign-off record from now on
  ([runs/r19](runs/r19_path_groups.rst)).

From a clean clone of commit 8dab0ca with an empty `build/`,
`make signoff THREADS=4 SIGNOFF_ARGS="--record -j 8"` gave **SIGNOFF PASS**
with every script of the project passing, in 55 min 30 s (run r21,
[runs/r21](runs/r21_signoff.rst), which also compares every figure with run
r17). The commits after 8dab0ca change documents and records, and the run
that `make timing-report` compares a layout with (now r21). After the tag,
commit c93519d restored the global-route stage's stop on any overflow at
its first route, which release 1.0.1 had let end on edges with free
tracks; its layout is the same byte for byte (final DEF sha256 a16f2902),
and no sign-off ran on it. The
tagged commit passed again under sign-off's release bars, with every
recorded figure equal to r21's, in 18 min 33 s (run r22,
[runs/r22](runs/r22_release_bars.rst)).
CI (`make ci`) passes from a clean clone with an empty home folder in 452 s
(commit 8dab0ca). `signoff/pending` is empty. The weaknesses that remain are
listed at the end.

| Target (specification) | Measured | Run (r21 at commit 8dab0ca) |
|---|---|---|
| Clock, `core_clk` 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack 1.064 ns (func, mbist), 3.401 ns (shift at 25 MHz, `scan_en` timed) | r21 |
| Hold at the fast corner, 50 ps uncertainty | hold slack 0.104 ns, every mode | r21 |
| Port budgets: pixel in 4.0 ns, pixel out 5.5 ns, gyro 9.0 ns, BIST 5.0 ns, scan 16 ns | met in every mode and corner (sign-off `sdc`, `constrained` and `slack`) | r21 |
| Slew, load and fanout limits | met (sign-off `electrical`, 28 of 28) | r21 |
| One output pixel per cycle sustained (at least 0.999) | 1.000 pixels per cycle over the workload's last frame | r21, bench `workload` |
| Gyro timeout: no fallback from a sender within 100 us, fallback 16,386 cycles after the FIFO last held a beat | no fallback with beats 99.84 us apart on time or up to 6,000 cycles late (probe: 0 fallbacks); after each stop the first fallback exactly 16,386 cycles after the FIFO last held a beat | r21, bench `counter_wrap`, `gyro_ahead_stop`, `make fallback-probe` |
| Gyro reset restarts gyro time once; frames of the old time base take the held angles | one restart per reset, video goes on, output equals the model | r21, bench `reset_gyro`, `make restart-probe` |
| Resets of 120 ns, alone and together, from a random start, stepped over a FIFO transfer; no port takes a transfer in reset | all pass against the model; 101 `tready` rises after a release, each at the edge that the interface gives | r21, bench `reset_core`, `reset_gyro`, `reset_both` |
| Register-file read port: registered data one cycle after its registered address, no added stage | RTL assertion `a_read_port` in every bench run; a probe against a shadow copy of the entries, 0 errors | r21, bench, `make regfile-probe` |
| Solver loop, one estimate to the next, 14 cycles at most | 12 cycles, RTL assertion in every bench run; worst setup path of the loop's hops 1.511 ns at the slow corner | r21, bench, `make timing-report` |
| Cell count, estimate about 32,000, locked ceiling 64,000 | 43,502 at synthesis against the corrected plan of 43,900 (sign-off counts 43,494); 54,886 placed, 756 of them spare cells | r21, specification's size table |
| Die area at most 6,158,546 um2 (outline frozen) | 3,139.20 x 1,961.82 um, 6,158,545 um2 | r21 |
| Utilization 52% (cells and macros over the core less the PLL keep-out) | 52.2%, spare cells included (the check allows up to 52.5%); sign-off's whole-core figure 49.1% | r21, `make final-floorplan-check` |
| Rectangle 1.6:1, PLL corner 20% x 30% free on every layer | 1.6001; nothing in the corner | r21, floorplan check |
| Static IR drop 3% per rail, of which the block takes 1% (10.8 mV at 1.08 V) | 3.6 mV inside the block, fed at its TopMetal1 pins (sign-off's 0.30% of 1.2 V, 0.33% of 1.08 V) | r21 |
| Grid on Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shape; TM2.bR check passes | r21, `make topmetal2-check` |
| Full scan, ten chains, within 10% within a clock | 9 chains of 710 to 711 on `core_clk`, 1 of 275 on `gyro_clk`; shift simulation passes on all ten | r21, `make scan-shift` |
| Global routing with no overflow before detailed routing | 0 tracks over capacity at the global-route stage's final route and at the ECO stage's incremental route | r21 |
| DRC (main and extra rules) and LVS | 0 markers; LVS clean | r21 |
| Coverage and mutants | lines 99.2%, branches 98.9%; 28 of 30 mutants caught, control 20 of 20 | r21 |
| Equivalence of the final netlist with the RTL | proved by `make equiv-final` (2,600 points, the resampler included), with the reference's x values as don't-care; sign-off's own check leaves 368 of 22,597 points to random cycles | r21 |
| Power of the workload | 63.36 mW, of which the spare cells take 0.34 mW | r21 |

Every target of the specification and every locked limit in the table is
met in run r21.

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
| `make eco ECO_EDITS=FILE` | a metal-only ECO of the final layout from a list of pin connections, with its report, GDS, max-RC and min-RC SPEF and timing of every mode under `build/rsc_top_eco/` (see the [integration notes](doc/integration.rst)) |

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
| no register that drives no functional logic, in the synthesized and final netlists, spare flip-flops counted apart by name | `scripts/dead_registers.py` | `make dead-registers` |
| global routing with no overflow before detailed routing, with cuts derived from the pins | `flow/global_route.tcl` | `make final` |
| the ECO's incremental global route: no edge over its capacity | `flow/eco.tcl` | `make final` |
| the metal-only ECO: no edge over capacity, no antenna violation, open, dead end or router marker, and every cell, pin, supply wire and untouched net as in the final DEF | `flow/metal_eco.tcl`, `flow/metal_eco_final.tcl`, `flow/splice_def.py` | `make eco`, `make eco-compare-refuses` |
| no delay cell of the ECO's hold repair drives more than four loads | `eco/01_hold.tcl` | `make final` |
| worst setup and hold path of every path group and of the solver loop's hops, in every mode and corner; fails on a missing group, an unparsed line or a worst path outside every group | `flow/timing_report.tcl`, `scripts/path_groups.py` | `make timing-report` |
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

* **Margins.** Against release 1.0 (run r17), setup slack rose from 0.941
  to 1.064 ns and hold slack from 0.102 to 0.104 ns, and the clock skew at
  the registers rose from 0.164 to 0.291 ns at the slow corner: bank 5's
  capture registers end a branch 0.1 ns after every other register. Against
  r10 the clock tree is still larger (insertion delay 1.85 ns at the slow
  corner), because the spread placement that routes with no overflow needs
  it. [runs/r21](runs/r21_signoff.rst) explains each figure.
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
* **Equivalence.** Sign-off's RTL check leaves 368 of 22,597 compare points
  (the resampler's filtered pixels) to 20,000 random cycles. The project's
  `equiv-final` proves the final netlist equal to the RTL with the
  reference's x values as don't-care. Reads past an array's end are proved
  unreachable (`make index-bounds`). The reference's 19 other x constants,
  defaults of parallel choices, are not proved unobservable.
* **Bench time.** The twelve runs took 47 s in run r21, beside another
  sign-off's DRC, against sign-off's guidance of 40 s (34.5 s alone in r17).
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
  not compared with the block's timing, nor ports other than the check's
  sample ports. The derates in their delay arcs are applied to the written
  tables by `scripts/derate_model.py`, because the router writes those arcs
  without them ([runs/r18](runs/r18_models.rst)). The worst difference of
  the model check, 16.3 ps on `scan_in[9]`, is near its 20 ps tolerance.
  The SPEFs were not compared with sign-off's own extraction beyond the
  total capacitance factor.
* **Flow timing.** The layout stages and the ECO extract with the flow's via
  resistances, a tenth of the technology LEF's, so their own slacks read
  higher than sign-off's. The timing report by group reads the worst hold
  path (`mbist_a_bm[15]` into bank 5) 4 ps below sign-off, and in run r19 it
  read the hold of `scan_en` to `scan_out[9]` in shift mode at 0.066 ns,
  below sign-off's worst hold of that layout (0.102 ns). Neither difference
  is traced. In r21 that path reads 0.108 ns.
* **Spare cells.** The spares are tied low and held out of the scan chains,
  so a fix that uses a spare flip-flop must also give it a reset and, if it
  is to be tested, a place on a chain. Whether a group holds the cells that
  a given fix needs is not known until the fix.
* **Not checked.** Metal density (the chip adds fill), the SRAMs' insides
  (the kit's black boxes), TopMetal2 over the block, and the drop of the
  chip's grid, which adds to the block's. The bench checks the edge at which
  `gyro_in_tready` rises after a core reset, not the 80 ns figure, which
  follows from it at the nominal clock periods.
