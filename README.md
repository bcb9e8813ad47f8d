# WAVELET-RSC rolling-shutter correction engine

`rsc_top` removes the row-by-row skew of a rolling-shutter mono sensor of up
to 1024 x 768 pixels at 8 bits. It integrates a gyro stream into one
homography per two-row group, solves for each output anchor the source row
whose exposure time matches it, and resamples the frame with a bilinear
filter at one output pixel per `core_clk` cycle, 100 Mpx/s at 100 MHz. The
block is hardened flat on IHP SG13G2 with eight 1024 x 32 two-port SRAMs as
line buffers, for the camera SoC's top level.

![Layout of rsc_top: two strips of four SRAMs, the logic channel between them, the PLL corner at the south-east](doc/images/layout.png)

*Layout of release 1.2 from run r28 (commit c2bb327): Metal1 in grey, the
Metal5 grid and wires in blue, the TopMetal1 straps in orange, the 76 spare
cell groups in red and the 46 clock gates in green. The eight SRAMs stand in
two strips with their pins facing the logic. The empty south-east corner is
the chip's PLL.*

## Status

**Release 1.2** is commit 19d4029, tagged `v1.2`. It cuts the block's power on
sign-off's workload from 63.38 mW (release 1.1) to **30.53 mW**, at the same
function, clock, outline and pins. Registers that hold their value take the
clock only when they load, through 26 new clock gates: one for each of the
register file's twelve entries, the configuration banks, the integrator's
and frame control's holding registers and the gyro FIFO's words. The
resampler reads a line-buffer bank only for a word that the bank's output
does not already hold, which takes 87% of the SRAM reads away, and the
spare flip-flops hang on gates of their own. The plan
([doc/power.rst](doc/power.rst)) split release 1.1's power and gave each
measure's estimate before the RTL, and a reviewer who had no part in it read
it first (review items DR-40 to DR-47). The gated units are proved equal to
release 1.1's register by register (`make gate-equiv`), and the held SRAM
words by a proof and a probe of every bench run. Release 1.1's change is
folded into the sources, and its configuration and patches have left
main; `signoff/rsc_top_eco.limits.toml` stays, as the locked limits of the
block's next metal-only change. The whole layout was built again, with the
flow now extracting with the technology LEF's via resistance.

From a clean clone of commit c2bb327 with an empty `build/`, `make signoff
THREADS=4 SIGNOFF_ARGS="--record -j 8"` gave **SIGNOFF PASS** with the power
goal met, and every script of the project passed (run r28,
[runs/r28](runs/r28_release_1_2.rst)). Commit 19d4029 (tag `v1.2`), which
adds r28's recorded figures and changes no design, constraint or layout
file, then passed under sign-off's release bars from a clean clone with the
locked files compared, every recorded figure equal to r28's and the same
final DEF (sha256 d8dada77), in 25 min 46 s (run r29,
[runs/r29](runs/r29_release_bars.rst)). The commits after it change
documents, records, the project's report scripts and the extra bench's
cases, probes and faults, and no design, constraint or layout file; commits
f605ec4 and e02cdb1, the latter with four new cases of the extra bench and
three new faults, passed the release bars again from clean clones, with the
same final DEF and figures (runs r31 and r33,
[runs/r31](runs/r31_release_bars.rst),
[runs/r33](runs/r33_release_bars.rst)). CI (`make ci`) passes from a clean
clone with an empty home folder (commit 65a857b, 558 s). `signoff/pending`
holds two rows of the project's own, which fail no check of sign-off: the
four clock gates that stand far from their registers, and the bench's time
over sign-off's 40 s guidance in the release runs. The weaknesses that
remain are listed at the end.

**Earlier releases** are built from their tags. Release 1.1 is tag `v1.1`
(commit 051a838): `git checkout v1.1`, then `make eco-layout eco-views`
builds release 1.0.1's layout and the metal-only patch on it (final DEFs
sha256 a16f2902 and c42fa178, as released; rebuilt so in run r26), and
`make -j2 signoff` signs both off. Release 1.0.1 is tag `v1.0.1` (commit
6795879): `git checkout v1.0.1`, then `make` and `make signoff`. Release
1.0 is tag `v1.0` (commit d2cca15).

| Target (specification) | Release 1.2: run r28 at commit c2bb327 | Release 1.1: run r24 at commit aecc0f7 |
|---|---|---|
| Clock, `core_clk` 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack 0.243 ns (func, mbist), 4.018 ns (shift at 25 MHz) | 1.064 ns, 3.401 ns |
| Hold at the fast corner, 50 ps uncertainty | 0.138 ns | 0.106 ns |
| Port budgets: pixel in 4.0 ns, pixel out 5.5 ns, gyro 9.0 ns, BIST 5.0 ns, scan 16 ns | met in every mode and corner (sign-off `sdc`, `constrained`, `slack`) | met |
| Slew, load and fanout limits | met (sign-off `electrical`, 28 of 28) | met |
| Power of the workload, at most 53.9 mW (release 1.2's goal) | **30.53 mW** (clock tree 9.68 mW, SRAMs 2.97 mW) | 63.38 mW |
| One output pixel per cycle sustained (at least 0.999) | 1.000 over the workload's last frame | 1.000 |
| Gyro timeout of a stopped stream: no fallback from a sender within 100 us, first fallback 16,386 cycles after the FIFO last held a beat | 0 fallbacks in `counter_wrap`, each stop's first fallback at 16,386 in `gyro_ahead_stop` (`make fallback-probe`) | the same |
| Lagging gyro stream (release 1.1): the waiting pose falls back within 16,386 cycles of its lag wait's reference beat, later ones at once | lag runs `gyro_lag_still`, `gyro_lag_slow`, `gyro_lag_gap` equal the model, now an extra bench of sign-off; bound held (`make lag-probe`) | the same |
| Gyro reset restarts gyro time once; resets of 120 ns, alone and together, from a random start | all pass against the model | the same |
| Register-file read port and solver loop of 14 cycles at most | assertions in every bench run, probe 0 errors; loop 12 cycles | the same |
| Held SRAM words (release 1.2) | proved (`make held-word-proof`); in every bench and lag run the output after each needed access equals the SRAM's word, 0 errors (`make held-word-probe`) | not applicable |
| Gated registers equal to release 1.1's | proved unit by unit, register by register (`make gate-equiv`, 5 units) | not applicable |
| Cell count, estimate about 32,000, locked ceiling 64,000 | 39,046 synthesized (4,436 fewer, chiefly the enable muxes of the gated registers); 52,683 placed, 46 of them clock gates | 43,482; 54,886 |
| Die area at most 6,158,546 um2 (outline frozen) | 6,158,545 um2, outline unchanged | 6,158,545 um2 |
| Utilization 52% (cells and macros over the core less the PLL keep-out) | 52.1% | 52.2% |
| Mean clock arrival at the registers, slow and fast corner, and skew (sign-off) | `core_clk` 2.055 and 0.889 ns, `gyro_clk` 1.128 and 0.502 ns; skew 0.222 ns | 1.855 and 0.821 ns, 0.702 and 0.333 ns; 0.271 ns (release 1.1 rebuilt from its tag, run r26) |
| Static IR drop 3% per rail, of which the block takes 1% (10.8 mV at 1.08 V) | 3.5 mV on `VDD`, 2.2 mV on `VSS` | 3.6 mV |
| Grid on Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shape; TM2.bR check passes | the same |
| Full scan, ten chains, within 10% within a clock | 9 chains of 711 to 712 on `core_clk`, 1 of 275 on `gyro_clk`; every gate's test enable from `scan_en`; shift passes on all ten | 710 to 711, 275 |
| No global-route overflow before detailed routing | 0 | 0 |
| DRC (main and extra rules) and LVS | 0 markers; LVS clean | 0 markers; LVS clean |
| Coverage and mutants, by the design's own bench | lines 99.2%, branches 98.9%; 26 of 30, control 15 of 20 (bars 26 and 14); every survivor of the new logic answered by a fault | 99.2%, 98.9%; 27 of 30, 20 of 20 |
| Equivalence of the final netlist with the RTL | sign-off's `equiv` and `rtl` pass; `make equiv-final` proves it in full, 2,678 points | two proofs through the patched synthesis |
| Flow's final-stage slack within 50 ps of sign-off's | setup 0.255 ns against 0.243, hold 0.126 ns against 0.138 (`make slack-against-signoff`) | not measured (the flow took a tenth of the via resistance) |

Closed: every target of the specification and every locked limit in the
table is met in run r28, with the power goal, and again under the release
bars in run r29 (release 1.2) and runs r31 and r33 (commits f605ec4 and
e02cdb1, the later commits). Open: the items under "Open items and
weaknesses" below. None of them fails a check of sign-off or of the project.
The two that miss a stated aim, the gates' places and the bench's time, also
stand in `signoff/pending` with their figures and causes; runs r28 and r29
ran with that file empty, and runs r31 and r33 with its two rows.

### Power by kind

| Kind (mW) | Release 1.1 (r26) | Release 1.2 (r28) | Measure |
|---|---|---|---|
| Register clock pins | 23.58 | 12.50 | P2 to P6: gates on the register file, configuration banks, holding registers, FIFO words and spares |
| SRAM reads | 18.06 | 2.31 | P1: held words, 3.75 reads a cycle down to 0.49 |
| Clock tree | 15.16 | 9.61 | P7 and the branches behind the gates, though the gated trees add about 990 buffers |
| Logic | 3.68 | 3.35 | fewer enable muxes |
| Register data | 2.34 | 2.03 | |
| SRAM pins and idle clock, clock gates, leakage | 0.57 | 0.74 | more disabled read edges, 37 more gates |
| **Total** | **63.38** | **30.53** | goal 53.9 |

[doc/power.rst](doc/power.rst) gives each measure's saving against its
estimate, and runs r26 and r28 split each release by unit and kind.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: function, number formats, gyro timeout, clocks and their gates, modes, size, floorplan, spare cells, power and routing |
| [doc/power.rst](doc/power.rst) | release 1.2's power plan: release 1.1's power by unit and kind, each measure with its estimate, cost and risk, the rules of the held SRAM words and the gates, and the results |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, resets, the gyro stream's limits, and what happens where requests meet |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | units, their signals, the solver's and mapper's schedules, the banks' read control |
| [doc/design_review.rst](doc/design_review.rst) | faults found by the review rounds and their fixes, up to the power plan's (DR-40 to DR-47) |
| [doc/integration.rst](doc/integration.rst) | what the chip's top level receives and must provide: views, clocks, resets, modes, chains, supplies, the gyro rule, and what release 1.2 changes for it |
| [runs/README.rst](runs/README.rst) | the table of layout and sign-off runs, and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

## Building

You need the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow scripts'
IHP platform under `$FLOW_HOME` (for the cell views and extraction rules),
OpenROAD, KLayout and SBY for pictures, the GDS merge and the proofs, and
the `signoff` command, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools are named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's lock, design, bench, coverage and mutants; synthesis, floorplan, scan and global placement with their checks; equivalence of that netlist with the RTL; the early sign-off of every mode; the floorplan and scan check |
| `make bench` | the testbench's twelve runs in the simulator, and the gyro restart, fallback, register-file, lag and held-word probes |
| `make extra-bench` | the runs that sign-off's configuration adds to the twelve as an extra bench: the three lag cases and `frame_period_long` |
| `make` | synthesis, every layout stage to the final GDS, the hand-off views, and the equivalence check of the placed netlist |
| `make views` | GDS, LEF, netlists with and without supplies, max-RC and min-RC SPEF, and an SDC with slow and fast Liberty for each mode under `build/rsc_top/views/`, each model checked against the block's own timing |
| `make signoff` | everything above, then `signoff run signoff/rsc_top.toml` and the project's own checks (`make signoff-scripts`); `SIGNOFF_ARGS` passes options such as `--record` or `--release` |
| `make eco` | a metal-only ECO of the final layout from `tests/cases/eco_trial/edits.json` (or `ECO_EDITS=FILE`), with its report, GDS, max-RC and min-RC SPEF and timing of every mode under `build/rsc_top_eco/` (see the [integration notes](doc/integration.rst)) |
| `make eco-trial` | the trial of a functional metal-only ECO on a spare flip-flop behind its gate, from `tests/cases/eco_trial_gated/rtl.patch` through synthesis, the patch search, `make eco`, scan shift and equivalence (run r35) |
| `make power-split` | the power of a sign-off run (`POWER_SIGNOFF`, by default `build/signoff/rsc_top`) by unit and kind |
| `make readme-picture` | the picture above, from the final GDS |

The layout comes out under `build/rsc_top/layout/` (final DEF `10_eco.def`,
sha256 d8dada77 in run r28) and the views under `build/rsc_top/views/`. Give
`THREADS=N` to pin the thread count. `build/` may be a link to a cache folder. A stage is rebuilt when
the content of its inputs changes.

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
| every path through the metal-only ECO's touched nets meets setup and hold in every mode, `func_120` included, at both corners | `scripts/eco_slack.py`, `flow/timing_report.tcl` | `make eco-timing` |
| no delay cell of the ECO's hold repair drives more than four loads | `eco/01_hold.tcl` | `make final` |
| worst setup and hold path of every path group and of the solver loop's hops, in every mode and corner; fails on a missing group, an unparsed line or a worst path outside every group | `flow/timing_report.tcl`, `scripts/path_groups.py` | `make timing-report` |
| every capture flip-flop inside its region before the regions are dropped | `flow/eco.tcl` | `make final` |
| the integrator restarts once per gyro reset | `tb/gyro_restart_probe.sv` | `make restart-probe` |
| no fallback with the gyro on time or late within its limits, the first fallback of a stop exactly 16,386 cycles after the FIFO last held a beat | `tb/gyro_fallback_probe.sv` | `make fallback-probe` |
| each register-file read port against a shadow copy built from the write port, the old entry on a read in the cycle of its write | `tb/pose_file_read_probe.sv` | `make regfile-probe` |
| register-file read latency, solver loop of 14 cycles at most, pose writes outside windows in flight, the gyro wait count | assertions in the RTL, active in every bench run | `make bench` |
| the lag runs against the model, with the bound of each lag wait (release 1.1) | `tb/gyro_lag_probe.sv` | `make lag-probe` |
| the integrator's choice when a beat meets the fallback flag, both meetings reached (DR-32); fails on `tests/faults/lag_beat_taken_at_flag.patch`, seen again with the gate cell's model | `formal/beat_order.sby` | `make beat-order` |
| every register behind a clock gate equal, in every cycle, to release 1.1's register of the same name, unit by unit | jobs in `tools/tools.mk` | `make gate-equiv`, `make gate-equiv-faults` |
| a held SRAM word equal to the word that a read would give, after every needed access, with free requests, stalls, writes and memory test | `formal/held_word.sby` | `make held-word-proof` |
| the macro's output after every needed access equal to the SRAM model's word, no read for a word that the output holds and none for no access, in every run of the bench and of the extra bench | `tb/held_word_probe.sv` | `make held-word-probe` |
| the flow's worst setup and hold at the final stage within 50 ps of sign-off's | `scripts/final_slack.py` | `make slack-against-signoff` |
| every driven net, constant ones too, within its driver's load limit after the ECO's route (seen to find and resize the inverter that run r27 failed on; its stop after three rounds has not been seen) | `flow/eco.tcl` | `make final` |
| a sign-off run's power split by unit and kind | `scripts/power_split.py` | `make eco-trial` | the trial of a functional metal-only ECO on a spare flip-flop behind its gate, from `tests/cases/eco_trial_gated/rtl.patch` through synthesis, the patch search, `make eco`, scan shift and equivalence (run r35) |
| `make power-split` |
| each clock gate's mean distance to the clock pins that it reaches through its tree, against the least mean distance that any point has; a report without a bound (stops on a layout without gates or a gate that clocks no pin) | `flow/gate_placement.tcl` | `make gate-placement` |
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
equal to the RTL before it, [runs/r13](runs/r13_shared_projection.rst)), the
start value of the assertion monitors, release 1.1's gyro lag bound (DR-25),
now folded into the sources, and release 1.2's clock gates and held SRAM
words, with the banks' read control in a module of its own
(`rtl/bank_reader.sv`). Release 1.2 synthesizes to 39,046 cells, against
the plan of 43,900 in the specification's size table.

## Open items and weaknesses

* **Route margin.** The ends of the south mouth of the middle gap, where the
  memory test's buses to all eight SRAMs and the pixel input's write data
  turn along the south strip's pin edge, route with less than 2% of their
  capacity spare: release 1.2's clock-tree database overflows there with
  every cut 2% deeper, and each of six changes of the layout in run r30,
  none of which changes the synthesized netlist, ended 1 to 4 tracks over
  ([runs/r30](runs/r30_gate_placement.rst)). A wider mouth moved the
  overflow to its new ends. The global route passes at the taken density of
  0.41 (0.38, 0.40, 0.42 and 0.43 ended 5 to 30 tracks over,
  [runs/r26](runs/r26_power_recovery.rst)), so a small change of the netlist
  can need the density or the mouths set again. Fewer wires along the
  strip's edge would give room: a register stage of the memory test's buses
  for each half of a strip, or tie cells shared by neighbouring SRAM pins in
  place of the placement's 1,335 single ones. Neither was tried. The ECO
  stage's hold margin of 0.10 ns adds 1,297 hold buffers for 24 endpoints
  that miss hold; the block holds 2,245 hold cells, 1,171 of them on scan
  data inputs, which draw 55 uW.
* **Margins.** Setup slack fell from 1.064 ns (release 1.1) to 0.243 ns. The
  worst path runs from the memory test's `mbist_sel[2]` port into
  `u_line_buffer.mbist_capture[4]` through a repair buffer with a 0.15 pF
  route, which the denser placement brought in. Hold slack is 0.138 ns.
  The mean insertion delay at the registers rose to 2.055 ns for `core_clk`
  and 1.128 ns for `gyro_clk` at the slow corner, because the gates and their
  trees sit in every gated branch; the skew fell to 0.222 ns.
* **Clock gate placement.** Most gates stand where their trees start best:
  the median gate's mean distance to its clock pins is 9.5 um over the least
  that any point has (`make gate-placement` on run r28's layout). The gates
  of register-file entries 1 and 8 and of the two configuration banks stand
  108 to 196 um over it, toward the logic of their enables, so their trees
  start there. Their gated trees switch only when the registers load and
  draw 0.60 uW together in sign-off's power table, and their branches meet
  every timing check. Putting the gates at their pins' median point before
  the timing placement, alone or with a lower hold margin or thinner logic
  beside the gap's mouths, ended 1 to 4 tracks over capacity at the global
  route ([runs/r30](runs/r30_gate_placement.rst)), as did an earlier trial
  at the registers' centroid before the tree, so release 1.2 keeps its
  layout.
* **Held SRAM words.** No bench run needs a held address again after a write
  to it, so the probe of the bench runs cannot see a dropped write clear;
  the held-word proof covers it. The proof takes the window rule (no write
  to a row inside a window in flight, DR-12) as its assumption, which the
  frame control's assertion checks in every bench run and no proof covers.
  The SRAM's output holding through a no-operation cycle rests on the kit's
  model and datasheet.
* **Gate proof.** `make gate-equiv` proves each gated unit on its own
  synthesis at `ENTRIES = 12`, with `scan_en` at 0, against release 1.1's
  RTL; the resampler's read control changes its registers by design and
  rests on the held-word proof and probe. The register file's packed entries
  are paired with release 1.1's names through a rename
  (`tools/packed_names.py`).
* **Mutants.** The draw catches 26 of 30 (the bar is 26) and 15 of 20
  control mutants (bar 14) on the design's own bench, which is what binds at
  a release. Five survivors lie in the new logic: three of the read control
  and two of the needed banks change only the SRAM's reads, and one lets the
  pending bank load a packet at a start of frame without its commit. Each
  stands as a fault of the sign-off configuration that the held-word probe
  or the gate proof refuses. Two survivors of the draw are caught by the
  extra bench, which counts outside the release bars. The inverted
  `!wait_over` of the lag wait's clear is caught by the lag runs, and stands
  as a fault since release 1.1. Bit 16 of the frame period stuck at 0
  survives the locked bench, whose chained frames take periods below 2^16
  gyro ticks, and the extra bench's case `frame_period_long` (three frames
  at a period of 0x1A4C0 ticks) catches it; it stands as a fault too. With
  the extra bench the draw catches 28 of 30
  ([runs/r32](runs/r32_frame_period_case.rst)). Two survivors of old logic
  remain: bit 10 of `cx`'s reset value, which every start of frame reloads
  from a register with the same reset value, and the write enable of bank 2
  that can only rewrite the word it already holds (`line_buffer.sv:39`);
  both stay argued unreachable.
* **Gyro streams outside the sender's limits.** The extra bench's lag cases
  `gyro_lag_return`, `gyro_lag_stop` and `gyro_lag_breaks` cover DR-37,
  the first case of DR-36 and a row's wait broken once (DR-38). Not run: a
  long output stall with the gyro ahead (DR-35), a lag wait ended by a
  retirement long after its only beat (DR-36), and a row's wait broken more
  than once, since the bench holds the output for at most 150 us and keeps
  it ready in the lag runs. Beats at the full 100 us interval leave a
  frame's last group waiting into the next frame, and `counter_wrap`'s
  frames of 1024 x 39 pixels run at 0.985 pixels per cycle.
* **Equivalence.** Sign-off's RTL check leaves the resampler's filtered
  pixels to random cycles. `equiv-final` proves the final netlist equal to
  the RTL with the reference's x values as don't-care, and the 19 x
  constants of parallel choices are not proved unobservable.
* **Bench time.** The bench check's twelve runs took 39.4 s of simulation
  alone in run r28 and 42.1 s alone at commit e02cdb1 (run r33), against
  sign-off's guidance of 40 s, and 41 s, 49 s and 43 s beside the other
  checks of the release runs r29, r31 and r33. `counter_wrap` alone takes
  34.8 to 36.8 s for its 8.3 million cycles, so the guidance is missed or
  nearly so on every run. The extra bench's seven runs take 1.0 s more, in
  the coverage and mutant checks only.
* **Metal-only ECO.** `scripts/eco_patch.py` takes a spare flip-flop behind
  its spare gate by tying the gate's enable and the flip-flop's `RESET_B`
  high, each from a free spare inverter whose input stays on its tie-low
  net. The gate's other flip-flops then take the clock and stay in reset.
  `make eco-trial` runs a trial change (`tests/cases/eco_trial_gated`) from
  its RTL patch to a routed, timed and proved patch on the spares nearest
  its taps (71 to 148 um). On release 1.2's layout its paths meet setup and
  hold in every mode at 10 and 8.333 ns, the worst 0.157 ns of hold, though
  that layout itself misses setup at 8.333 ns by 1.412 ns elsewhere
  ([runs/r35](runs/r35_eco_gated_spares.rst)). The spare first chosen had
  a pin that the held wiring shut in, so the trial takes another, and
  sign-off has not run on the patched layout. Run r23's trial edit list
  stays a route trial: its taps lie 1.5 and 1.7 mm from its spares, and
  `make eco-timing` now fails on it (-0.892 ns). A target that reads the
  ECO stage's outputs rebuilds them from the default edit list unless it is
  given `ECO_EDITS`.
* **Capture regions.** The final database carries no placement regions;
  the ECO stage checks every capture flip-flop inside its region and then
  drops them.
* **Timing models.** The models are written without a driving cell; their
  minimum period, pulse width and falling-edge clock arcs are not compared
  with the block's timing. The model check's worst difference, 17.6 ps on
  `scan_in[9]`, is near its 20 ps tolerance.
* **Not checked.** Metal density (the chip adds fill), the SRAMs' insides
  (the kit's black boxes), TopMetal2 over the block, and the drop of the
  chip's grid, which adds to the block's.
