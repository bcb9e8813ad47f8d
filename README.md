# WAVELET-RSC rolling-shutter correction engine

`rsc_top` removes the row-by-row skew of a rolling-shutter mono sensor of up
to 1024 x 768 pixels at 8 bits. It integrates a gyro stream into one
homography per two-row group, solves for each output anchor the source row
whose exposure time matches it, and resamples the frame with a bilinear
filter at one output pixel per `core_clk` cycle, 100 Mpx/s at 100 MHz. The
block is hardened flat on IHP SG13G2 with eight 1024 x 32 two-port SRAMs as
line buffers, for the camera SoC's top level.

![Layout of rsc_top: two strips of four SRAMs, the logic channel between them, the PLL corner at the south-east](doc/images/layout_1_1.png)

*Layout of release 1.1 from run r24 (commit aecc0f7): Metal1 in grey, the
Metal5 grid and wires in blue, the TopMetal1 straps in orange, the 81 spare
cell groups in red, and the 8 groups whose spares carry the release 1.1
patch in green. The eight SRAMs stand in two strips with their pins facing
the logic. The empty south-east corner is the chip's PLL.*

## Status

**Release 1.1** is commit 051a838, tagged `v1.1`. It bounds the wait for a gyro stream
whose beats keep coming while its time lags the rows (review item DR-25):
in a lag wait, where the next row waits for a pose while the input is held
or between frames, only the first beat clears the gyro timeout, so the
pose falls back after it and the video goes on. The plan's lagging-stream
section gives the rule, and a reviewer who had no part in it read it before
the RTL was written (DR-35 to DR-39). Release 1.1 is a metal-only change on
the routed layout of release 1.0.1: 17 spare gates, 5 spare buffers and one
spare flip-flop, rewired in Metal1 to Metal5, with every base cell in its
place and the top metals as released ([runs/r24](runs/r24_release_1_1.rst)).
Its RTL, model and bench changes are patches in `eco/gyro_lag/`, which
`make` applies to a copy under `build/`. The ports, pins, outline and
constraints are those of release 1.0.1.

**Release 1.0.1** (tag `v1.0.1`, commit 6795879) stays as released: `make`
still builds its layout, whose final DEF comes out at sha256 a16f2902, and
`signoff/rsc_top.toml` signs it off. Release 1.0 is tag `v1.0` (commit
d2cca15).

From a clean clone of commit aecc0f7 with an empty `build/`,
`make -j2 signoff THREADS=4 SIGNOFF_ARGS="-j 6" ECO_SIGNOFF_ARGS="--record -j 6"`
gave **SIGNOFF PASS** for both configurations, `rsc_top` (release 1.0.1)
and `rsc_top_eco` (release 1.1, with `[frozen]` holding the placement, the
base layers, pins, outline and the top metals), with every script of the
project passing on each layout, in 51 min 3 s (run r24). That run's draw
left a mutant of the new logic alive, and commit 76a1d3d gave the bench's
lag runs the test that catches it. Commit 051a838 (tag `v1.1`) then passed
under sign-off's release bars for both configurations from a clean clone,
with every recorded figure equal to r24's and r21's and both final DEFs the
same (release 1.1's sha256 c42fa178), in 30 min 49 s (run r25,
[runs/r25](runs/r25_release_bars.rst)). CI (`make ci`) passes from a clean
clone with an empty home folder in 420 s (commit 051a838). The commits
after 051a838 change documents and records, except 2acc8d5, which trims the
patch script (its outputs are byte for byte those of r25), binds the
beat-order property straight into the integrator (the proof passes, and
fails on its fault) and renames the ECO stage's default edit list; no
sign-off ran after it.
`signoff/pending` is empty. The weaknesses that remain are listed at the
end.

| Target (specification) | Release 1.1: run r24 at commit aecc0f7, equal in run r25 at 051a838 | Release 1.0.1: run r21 at commit 8dab0ca |
|---|---|---|
| Clock, `core_clk` 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack 1.064 ns (func, mbist), 3.401 ns (shift at 25 MHz); the patch's worst path 1.269 ns | 1.064 ns, 3.401 ns |
| Hold at the fast corner, 50 ps uncertainty | 0.106 ns, every mode | 0.104 ns |
| Port budgets: pixel in 4.0 ns, pixel out 5.5 ns, gyro 9.0 ns, BIST 5.0 ns, scan 16 ns | met in every mode and corner (sign-off `sdc`, `constrained`, `slack`) | met |
| Slew, load and fanout limits | met (sign-off `electrical`, 28 of 28) | met |
| One output pixel per cycle sustained (at least 0.999) | 1.000 over the workload's last frame | 1.000 |
| Gyro timeout of a stopped stream: no fallback from a sender within 100 us, first fallback 16,386 cycles after the FIFO last held a beat | as in 1.0.1 (`make eco-probes`: 0 fallbacks in `counter_wrap`, each stop's first fallback at 16,386 in `gyro_ahead_stop`) | 0 fallbacks; 16,386 cycles |
| Lagging gyro stream (release 1.1): the waiting pose falls back within 16,386 cycles of its lag wait's reference beat, later ones at once | lag runs `gyro_lag_still`, `gyro_lag_slow`, `gyro_lag_gap` equal the model; first pose write at most 16,400 cycles after the reference (bound 16,401); after a lag fallback every waiting pose within 93 cycles (`make eco-lag-probe`) | unbounded (DR-25) |
| Gyro reset restarts gyro time once; frames of the old time base take the held angles | one restart per reset, output equals the model | the same |
| Resets of 120 ns, alone and together, from a random start, stepped over a FIFO transfer | all pass against the model | the same |
| Register-file read port and solver loop of 14 cycles at most | assertions in every bench run, probe 0 errors; loop 12 cycles, worst hop 1.511 ns | the same |
| Cell count, estimate about 32,000, locked ceiling 64,000 | 43,482 synthesized from the patched RTL; 54,886 placed, of which 756 spare cells, 23 of them now in service | 43,494; 54,886 |
| Die area at most 6,158,546 um2 (outline frozen) | 6,158,545 um2, outline unchanged | 6,158,545 um2 |
| Utilization 52% (cells and macros over the core less the PLL keep-out) | 52.2% | 52.2% |
| Metal-only change (release 1.1 goals) | cells added, removed, resized and moved 0; 53 nets rerouted; `[frozen]` 11 of 11 | not applicable |
| Static IR drop 3% per rail, of which the block takes 1% (10.8 mV at 1.08 V) | 3.6 mV (3.594) | 3.6 mV (3.591) |
| Grid on Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shape; TM2.bR check passes | the same |
| Full scan, ten chains, within 10% within a clock | 9 chains of 710 to 711 on `core_clk` (chain 0 now 711 with the patch's flip-flop), 1 of 275 on `gyro_clk`; shift passes on all ten | 710 to 711, 275 |
| No global-route overflow before detailed routing | 0 at the patch's global route | 0 |
| DRC (main and extra rules) and LVS | 0 markers; LVS clean | the same |
| Coverage and mutants | lines 99.2%, branches 98.9%; 27 of 30 mutants, control 20 of 20 (a survivor in the new logic, answered since) | 99.2%, 98.9%; 28 of 30, 20 of 20 |
| Equivalence of the final netlist with the RTL | sign-off's `equiv` against the resynthesized patched RTL and `rtl` pass; `make eco-equiv-final` proves it in two steps (2,600 and 22,619 points) | `make equiv-final`, 2,600 points |
| Power of the workload | 63.38 mW | 63.36 mW |

Closed: every target of the specification and every locked limit in the
table is met in run r24 for both releases, and again under the release bars
in run r25; [runs/r24](runs/r24_release_1_1.rst) explains each change
against r21. The figures of the lag runs and the probes come from the
project's scripts in those runs. Open: the items under "Open items and
weaknesses" below. None of them fails a check of sign-off or of the
project, so `signoff/pending` has no row; each is listed there with its
figure and cause instead.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: function, number formats, gyro timeout, clocks, modes, size, floorplan, power and routing |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, resets, the gyro stream's limits, and what happens where requests meet |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | units, their signals, the solver's and mapper's schedules |
| [doc/design_review.rst](doc/design_review.rst) | faults found by the four review rounds and their fixes |
| [doc/integration.rst](doc/integration.rst) | what the chip's top level receives and must provide: views, clocks, resets, modes, chains, supplies, the gyro rule |
| [eco/gyro_lag/](eco/gyro_lag) | release 1.1: the RTL, model and bench patches, their make rules, the checks of the patched layout and the proof of a beat against the fallback flag |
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
| `make ci` | the test command that CI runs: sign-off's lock, design, bench, coverage and mutants, and the release 1.1 configuration's lock, design and bench on the patched copy; synthesis, floorplan, scan and global placement with their checks; equivalence of that netlist with the RTL; the early sign-off of every mode; the floorplan and scan check |
| `make bench` | the testbench's twelve runs in the simulator, and the gyro restart, fallback and register-file probes |
| `make` | synthesis, every layout stage to the final GDS, the hand-off views, and the equivalence check of the placed netlist, for release 1.0.1; then release 1.1's patched copy, its synthesis and patch, the metal-only ECO and its views |
| `make views` | GDS, LEF, netlists with and without supplies, max-RC and min-RC SPEF, and an SDC with slow and fast Liberty for each mode under `build/rsc_top/views/`, each model checked against the block's own timing |
| `make signoff` | everything above, then `signoff run signoff/rsc_top.toml` (release 1.0.1) and `signoff run signoff/rsc_top_eco.toml` (release 1.1), each followed by the project's own checks of its layout; with `-j2` the two run side by side; `SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS` pass options such as `--record` |
| `make signoff-scripts`, `make eco-signoff-scripts` | the project's own checks of one release alone (see below) |
| `make eco-source`, `make eco-synth` | release 1.1's patched copy of the sources under `build/rsc_top_eco/src/`, and its synthesis |
| `make eco-patch` | the patch of release 1.1: the patched synthesis compared with the released netlist, the rewiring, the mapping onto spare types and the spares used (`build/rsc_top_eco/patch/`) |
| `make eco` | the metal-only ECO of the final layout from that edit list (or `ECO_EDITS=FILE`), with its report, GDS, max-RC and min-RC SPEF and timing of every mode under `build/rsc_top_eco/` (see the [integration notes](doc/integration.rst)) |
| `make eco-views` | the hand-off views of release 1.1, as `make views` writes those of release 1.0.1, under `build/rsc_top_eco/views/` |

`make` builds both releases. Release 1.0.1's layout comes out under
`build/rsc_top/layout/` (final DEF `10_eco.def`, sha256 a16f2902) and its
views under `build/rsc_top/views/`; release 1.1 takes that final database,
applies `eco/gyro_lag/*.patch` to a copy of the sources, and writes its
layout to `build/rsc_top_eco/layout/eco.*` and its views to
`build/rsc_top_eco/views/`. `make layout views` alone builds release 1.0.1.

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

Release 1.1 adds these, which `make eco-signoff-scripts` runs on the
patched copy and layout besides the checks above:

| Check | Script | Target |
|---|---|---|
| the 12 bench runs and the four probes on the patched RTL and bench, and the lag runs against the model with the bound of a lag wait | `tb/gyro_lag_probe.sv` and the bench, from `eco/gyro_lag/bench.patch` | `make eco-source-checks`, `make eco-lag-probe` |
| the integrator's choice when a beat meets the fallback flag, both meetings reached (DR-32) | `eco/gyro_lag/formal/beat_order.sby` | `make eco-beat-order` |
| the patched netlist equal to the patched RTL: the patched synthesis against the RTL, the routed netlist against that synthesis from reset | jobs in `tools/tools.mk`, `scripts/eco_patch.py rename` | `make eco-equiv-final` |
| the edit list equal, by simulation of 65,536 register states, to the patched synthesis | `scripts/eco_patch.py verify` | by hand, see the tools README |
| a spare flip-flop in service on a chain, with its scan enable from `scan_en` | `scripts/check_floorplan.py` | `make eco-floorplan-check` |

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
size table. Release 1.1 leaves the RTL of release 1.0.1 as it is and
changes the frame control, the integrator, the pixel input and the top in
`eco/gyro_lag/rtl.patch`.

## Open items and weaknesses

* **Margins.** Against release 1.0 (run r17), setup slack rose from 0.941
  to 1.064 ns and hold slack from 0.102 to 0.104 ns, and the clock skew at
  the registers rose from 0.164 to 0.291 ns at the slow corner: bank 5's
  capture registers end a branch 0.1 ns after every other register. Against
  r10 the clock tree is still larger (insertion delay 1.85 ns at the slow
  corner), because the spread placement that routes with no overflow needs
  it. [runs/r21](runs/r21_signoff.rst) explains each figure.
* **Gyro streams outside the sender's limits.** Release 1.1 bounds the
  wait for a lagging stream (DR-25), and its runs cover time standing
  still, a sender clock 16 times slow and a stop sent as one beat. Not run:
  a long output stall with the gyro ahead (DR-35), a stop inside a lag wait
  (DR-36), a lagging stream's return to normal timing (DR-37) and a row's
  wait broken by more than one lag wait (DR-38). The stopped stream's first
  fallback comes as in release 1.0.1 unless the last beats came in a lag
  wait, where the specification gives the earlier or later cycle (DR-36).
  Release 1.0.1 leaves such waits unbounded. Beats at the full 100 us
  interval leave a frame's last group waiting into the next frame, and
  `counter_wrap`'s frames of 1024 x 39 pixels run at 0.985 pixels per
  cycle (the specification gives the 0.4 us margin).
* **Mutants.** In run r24 the draw on release 1.1 caught 27 of 30 (the
  bar is 26) and all 20 control mutants. One survivor was in the new logic
  (the count's clear at the end of a lag wait) and now fails the bench's
  lag runs: 28 of 30 outside the release bars. Under the release bars,
  where the extra bench of the lag runs does not count, it survives, and
  27 of 30 are caught (run r25). The main bench cannot take the lag runs,
  since it holds sign-off's twelve runs already. The two others, also in r21, are argued
  unreachable from the ports: a write enable of bank 2 that can only
  rewrite the word it already holds (`line_buffer.sv:39`), and the reset
  value of the current configuration bank's `cx`, which every start of
  frame reloads from a register with the same reset value
  (`config_decoder.sv:139`). The test that catches the mapper's offset
  mutant in `config_change` reaches its three-cycle spacing through output
  holds found by simulation, which a change of the output's latency could
  move.
* **Equivalence of release 1.1.** The routed patched netlist is proved
  equal to the patched RTL through the patched synthesis, in two proofs;
  the direct proof gave no answer (see the tools README). The patch itself
  was found by simulation of 65,536 register states, which the proofs
  then confirm.
* **Equivalence.** Sign-off's RTL check leaves 368 of 22,597 compare points
  (the resampler's filtered pixels) to 20,000 random cycles. The project's
  `equiv-final` proves the final netlist equal to the RTL with the
  reference's x values as don't-care. Reads past an array's end are proved
  unreachable (`make index-bounds`). The reference's 19 other x constants,
  defaults of parallel choices, are not proved unobservable.
* **Bench time.** Run alone, the bench check's twelve runs took 30.8 s of
  simulation for release 1.1 and 31.3 s for release 1.0.1, against
  sign-off's guidance of 40 s; beside another sign-off they took up to
  41 s (run r25). `counter_wrap` alone runs 8.3 million cycles to reach the
  wrap of the running counts. In `make bench`, the simulator's random-start
  runs drop the design's assertions, which sign-off's Verilator runs keep.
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
* **Spare cells.** Release 1.1 uses 23 spares in 8 groups, so 73 groups
  stay whole. Its patch nets reach 376 um to the base nets that they tap,
  and five of them needed spare buffers to meet timing. The patch crosses
  the south SRAM row through the channel between banks 1 and 3, which a
  later patch may find full on Metal2 and Metal3.
* **Not checked.** Metal density (the chip adds fill), the SRAMs' insides
  (the kit's black boxes), TopMetal2 over the block, and the drop of the
  chip's grid, which adds to the block's. The bench checks the edge at which
  `gyro_in_tready` rises after a core reset, not the 80 ns figure, which
  follows from it at the nominal clock periods.
