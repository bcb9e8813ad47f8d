# WAVELET-RSC rolling-shutter correction engine

`rsc_top` removes the row-by-row skew of a rolling-shutter mono sensor of up
to 1024 x 768 pixels at 8 bits. It integrates a gyro stream into one
homography per two-row group, solves for each output anchor the source row
whose exposure time matches it, and resamples the frame with a bilinear
filter at one output pixel per `core_clk` cycle. The block is hardened flat
on IHP SG13G2 with eight 1024 x 32 two-port SRAMs as line buffers, for the
camera SoC's top level. One layout serves two speed grades: 100 Mpx/s with
`core_clk` at 100 MHz, and 120 Mpx/s at 120 MHz.

![Layout of rsc_top: two strips of four SRAMs, the logic channel between them, the PLL corner at the south-east](doc/images/layout.png)

*Layout of release 1.6.2, final DEF 49f8d3b7 of run r72 (commit 971f28a): Metal1 in grey, the
Metal5 grid and wires in blue, the TopMetal1 straps in orange, the 80 spare
cell groups in red and the 142 clock gates and gate copies in green. The
eight SRAMs stand in two strips with their pins facing the logic, and the
test ports' wires climb the empty south gap to the test multiplexers above
its mouth. The empty south-east corner is the chip's PLL, and the south
band holds no cells from 200 um west of the east slot to it.*

## Targets

The table gives release 1.6.2's figures at both speed grades, from sign-off
and the project's checks in run r72 (commit 971f28a) unless the row names
another run.

| Target (specification) | 100 MHz, run r72 | 120 MHz, run r72 |
|---|---|---|
| Setup slack, slow corner, 5% OCV, 0.3 ns uncertainty | 1.071 ns (mbist), 1.885 ns (func), 3.387 ns (shift at 25 MHz) | 0.218 ns (func), mbist and shift as at 100 MHz |
| Hold slack, fast corner, 50 ps uncertainty | 0.069 ns | 0.069 ns |
| Port budgets: pixel in 4.0 ns, pixel out 5.5 ns, gyro 9.0 ns, BIST 5.0 ns, scan 16 ns | met | met |
| Slew, load and fanout | met (28 of 28) | met (28 of 28) |
| Workload power, goal 33.6 mW at 100 MHz and 40.3 mW at 120 MHz | **29.96 mW** | **35.93 mW** |
| One output pixel per cycle sustained (at least 0.999) | 1.000 | 1.000 |
| Gyro timeout: no fallback within the sender's limits, first fallback 16,386 cycles after the last beat | met | met in cycles (136.5 us, DR-51) |
| Sender within the limits whose samples queue for any time, or that restarts after a gyro reset: no fallback | met (`make stream-bench`, six cases at 10 and 8.333 ns) | met |
| Lagging gyro stream: fallback within 16,386 cycles of the count's last restart (the lag wait's first beat, or a backlog beat that runs ahead of the rows) | met (lag probe) | met |
| Register-file read port of one cycle, solver loop of 14 cycles at most | met, loop 12 cycles | met, loop 12 cycles |
| Held SRAM words equal to a read | proved, probe 0 errors | proved, probe 0 errors |
| Cells, estimate about 32,000, ceiling 64,000 | 38,068 synthesized, 49,404 placed | the same layout |
| Placed standard cells, goal 762,000 um2 (10% under release 1.3) | **791,730 um2, missed** | the same layout |
| Die area at most 5,993,733 um2 (locked: 6,158,546 um2) | 5,993,733 um2 (3,096.96 x 1,935.36 um) | the same outline |
| Utilization 52% (cells and macros over the core less the keep-out) | 52.2% (at most 52.5%) | the same layout |
| Clock skew at the registers, sign-off's figure | 0.378 ns | 0.378 ns |
| Static IR drop 3% per rail, 1% (10.8 mV) in the block | 3.46 mV | 4.15 mV |
| Grid on Metal5 and TopMetal1, nothing on TopMetal2 | met | met |
| No global-route overflow, and none with every cut 5% deeper | 0, and 0 at 5% | the same layout |
| Full scan, ten chains within 10% in a clock | 9 of 640 to 641, 1 of 275 | the same chains |
| DRC, LVS and antennas | 0 markers, LVS clean, antennas clean | the same layout |
| Coverage, mutants (bars 26 of 30, 14 of 20 control) | 99.2% lines, 98.7% branches; by the design's bench alone 28 of 30 and 14 of 20, with the extra bench 29 of 30 and 15 of 20 | 29 of 30 and 14 of 20 with the extra bench |
| Final netlist equal to the RTL | proved in full | the same netlist |

Release 1.5's own aims for the `core_clk` tree and the test ports, by
`make clock-report` on the slow and fast corners' parasitics, `make
port-slew` and the power split, against release 1.4.1 (run r49's layout
read the same way):

| Aim of release 1.5 | Release 1.4.1 | Release 1.5, run r55 | Release 1.6, run r64 | Release 1.6.1, run r68 | Release 1.6.2, run r72 |
|---|---|---|---|---|---|
| Mean register arrival at most 1.8 ns, slow corner | 2.493 ns | 1.637 ns | 1.669 ns | 1.779 ns | 1.796 ns |
| At most 10 levels from the pin, gates counted | 12 to 15 | 7 to 9 | at most 9 | at most 9 | at most 9 |
| Register skew at most 0.20 ns, capture registers aside | 0.256 ns | **0.267 ns, missed** | **0.214 ns, missed** | **0.315 ns, missed** | **0.337 ns, missed** |
| Clock tree power at most 7.0 mW at 100 MHz | 7.95 mW | **9.03 mW, missed** | **8.39 mW, missed** | **9.13 mW, missed** | **8.62 mW, missed** |
| Registers' clock pins no higher than release 1.4.1 | 12.24 mW | 12.24 mW | 12.24 mW | 12.24 mW | 12.24 mW |
| Memory test's setup at least 0.9 ns | 0.614 ns | 0.933 ns | 1.210 ns | **0.654 ns, missed** | 1.071 ns |
| Memory-test port nets at most 0.35 ns of slew | not measured | **560 of 2,153 nets over, up to 1.21 ns, missed** | **518 of 2,171 nets over, up to 1.164 ns, missed** | **562 of 2,270 nets over, up to 1.394 ns, missed** | **533 of 2,381 nets over, up to 1.253 ns, missed** |
| At most 480 hold cells | 480 | 51 | 215 | 234 | 220 |
| 120 MHz setup at least release 1.4.1's | 0.174 ns | 0.259 ns | 0.230 ns | **0.089 ns, missed** | 0.218 ns |
| Flow's slack within 50 ps of sign-off's, every mode and corner | shift setup 94 ps under | **setup at the slow corner 60 ps under in func, func_120 and shift, missed** | within 1 ps in all 24 comparisons | within 1 ps in all 24 comparisons | within 1 ps in all 24 comparisons |

## Status

Release 1.6.2 mends a gyro reset that comes after a covering beat. A
covering beat ends the state that follows a lag fallback but leaves the
gyro wait count at its limit until the next beat, and a gyro reset in that
window left the count at its limit, so the first rows of a new stream within
the sender's rules fell back until its first beat. A new register,
`lag_count_held`, marks a count that the lag rules held, and the restart
clears the count while it is set. The specification's "Lagging stream"
gives the rule, and the stream testbench's case `gyro_reset_covered` fails
on release 1.6.1's RTL (6,096 of 6,336 pixels of frame 1 wrong) and passes
on release 1.6.2's. The specification also states that after a lag fallback
the integrator takes a beat only at an open group. The new netlist's
placement filled the slot between the east pair from the south band's east
end, so that end is now kept clear (run r69). The clock tree's climb for
the SRAM read clocks judges with the delay cell that every setting keeps,
and the ECO's load repair keeps every flip-flop at the scan cell (run
r71). The pins, the outline, the SRAMs, the modes, both speed grades and
the sender's rules are release 1.6.1's; the clock insertion delays of the
timing models change (`doc/integration.rst`).

One layout (final DEF 49f8d3b7) is signed off at both grades. Run r72, a
clean clone of commit 971f28a with the locked files beside it, gave
SIGNOFF PASS for `signoff/rsc_top.toml` (the specification's 100 MHz
limits) and SIGNOFF PASS for `signoff/rsc_top_120.toml` (the 120 MHz
grade's); the 120 MHz configuration ran beside the 100 MHz one in the same
clone, started by hand, to finish within the session. Run r71 on commit
7c835a2 had passed sign-off at both grades, but its final floorplan check
failed on a flip-flop that the ECO had sized up. Run r72's project scripts
pass but for the clock report's register skew (0.337 ns against 0.20 ns)
and the memory-test port slew check (533 nets over), two of the misses
below. The release bars were not run for release 1.6.2. Release 1.6.2 is
tagged `v1.6.2` (a local tag) on commit 14687f1; the commits after
971f28a change only records and documents, and after the tag the stream
case generator's two new functions, whose six cases regenerate byte for byte. CI passed at
commit 971f28a in 570 s.

Memory test's setup (1.071 ns) and the 120 MHz grade's setup (0.218 ns)
are back over their aims of 0.9 ns and 0.174 ns, and leave
`signoff/pending`. The bench's twelve runs took 36.7 s in run r72, under
sign-off's guidance of 40 s, where run r68 had taken 73 s beside the
same work, so that row leaves `signoff/pending` too.

The final stage's slack table now reads the open extractor's parasitics
and agrees with sign-off's within a picosecond (run r61), which closes
that aim of release 1.5. Three aims of release 1.5 stay missed after three
or more attempts each, and stand with their causes in `signoff/pending`:
the register skew (`clock_skew`), the clock tree's power
(`clock_tree_power`) and the slew on the memory-test port nets
(`mbist_port_slew`). The placed area still misses its goal of release 1.4
(`area_recovery`). The other open items are listed in full under "Open
items and weaknesses" in [doc/releases.rst](doc/releases.rst):

* Without a gyro reset, the state after a lag fallback has no bound, and after a covering beat ends it the first waiting pose can still fall back at once.
* A gyro that samples faster than a sixteenth of a row period is outside the sender's rules, and a queue's input hold has no limit in them.
* The bench's time depends on the load beside it: 36.7 s in run r72 and 73 s in run r68, against sign-off's guidance of 40 s.
* The model writer once gave a shift arc 24 ps over the timer's with `scan_en` free; the cause was not found.
* At 120 MHz the gyro's microsecond rules and the pixel input's hold rest on the plan's arithmetic.
* The held-word proof assumes the window rule, which only an assertion checks.
* No proof compares release 1.3's line buffer with release 1.2's.
* The gate proof covers four units at `ENTRIES = 12` with `scan_en` at 0; the pose-file proof covers 12 entries and written entries.
* Three of 30 mutants and six of 20 control mutants survive the design's own bench (one and five with the extra bench).
* Three gyro lag cases outside the sender's limits are not run.
* Sign-off leaves some compare points to random cycles (384 of 20,707 in run r68), and the final equivalence proof's x constants are not proved unobservable.
* Sign-off's extraction gives the wide clock trunk wires a minimum-width wire's resistance, which may bias its clock latency and skew (run r61).
* The row's whole bound under a lagging gyro stream is derived, not measured.
* The slots between paired macros are full after the global route in every placement seen, and netlist changes of one gate (run r66) and one flip-flop (run r69) tipped one over.
* The faults `lag_kept_over_restart` and `lag_count_mark_kept` are caught by the stream testbench's check of the restart rules, not by any pixel.
* The stream cases are generated and run at `ENTRIES = 12` alone, and no run of the lag probe has a gyro restart with the count held.
* The timing models' setup of `scan_in[9]` against `gyro_clk` in shift is 18.8 ps under the timer's, inside the model check's 20 ps (run r72).
* Sign-off has not run on a layout patched by the metal-only ECO.
* The final database carries no capture regions.
* The timing models' minimum period, pulse width and falling-edge clock arcs are not compared with the block.
* The release tags are local to this repository.
* Metal density, the SRAMs' insides, TopMetal2 over the block and the chip grid's drop are not checked.

## Building

You need the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow scripts'
IHP platform under `$FLOW_HOME` (cell views and extraction rules),
OpenROAD, KLayout and SBY for pictures, the GDS merge and the proofs, and
the `signoff` command, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools, with their versions, are named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make` | synthesis, every layout stage to the final GDS, the hand-off views and the placed netlist's equivalence |
| `make ci` | what CI runs: sign-off's lock, design, bench, coverage and mutants in both configurations, the flow to global placement with its checks and equivalence, the early sign-off of every mode at both grades |
| `make bench` | the twelve bench runs, the probes and the gyro stream bench at 10 ns and 8.333 ns (`PROBE_PERIODS`) |
| `make extra-bench` | the lag cases and `frame_period_long` on the main bench |
| `make stream-bench` | the gyro stream bench: a long and a short video pause with queued samples, and four gyro resets after a lag fallback, two of them after a covering beat, with the restart's register rules checked |
| `make port-slew` | the slew of every memory-test port net on the final layout against 0.35 ns |
| `make views` | GDS, LEF, netlists with and without supplies, max-RC and min-RC SPEF, and SDC with slow and fast Liberty for each mode, each model checked against the block |
| `make signoff` | all of the above, `signoff run` on `signoff/rsc_top.toml` and `signoff/rsc_top_120.toml`, and the project's checks; `SIGNOFF_ARGS` passes `--record` or `--release` |
| `make timing-report`, `make clock-report` | worst paths of every path group, mode and corner; the clock tree against its targets (mean arrival, skew, levels, SRAM read clocks) at both corners |
| `make route-margin` | the global route again with every capacity cut 5% deeper (`ROUTE_MARGIN`) |
| `make eco`, `make eco-trial` | a metal-only ECO of `ECO_EDITS` (default `tests/cases/eco_trial/edits.json`) under `build/rsc_top_eco/`, and the trial on a gated spare flip-flop from `tests/cases/eco_trial_gated/rtl.patch` |
| `make area-report` | standard-cell area by unit, kind and stage of this layout, or of another build's (`AREA_LAYOUT`) |
| `make power-split`, `make readme-picture` | power by unit and kind of both grades' sign-off runs (`POWER_SIGNOFF`, `POWER_120_SIGNOFF`, by default under `build/signoff/`), and the picture above |

The layout comes out under `build/rsc_top/layout/` (final DEF `10_eco.def`)
and the views under `build/rsc_top/views/`. `THREADS=N` pins the thread
count, and `build/` may be a link to a cache folder. A stage is rebuilt when
the content of its inputs changes.

Release tags do not travel with a clone, so you build an earlier release
from its commit (`git checkout 28895a6` for release 1.3) and then run its
commands:

| Release | Commit | Build |
|---|---|---|
| 1.6.2 | 971f28a | `make`, `make signoff` |
| 1.6.1 | 9f6aad5 | `make`, `make signoff` |
| 1.6 | 3e024b5 | `make`, `make signoff` |
| 1.5 | e7fcbc6 | `make`, `make signoff` |
| 1.4.1 | 121b154 | `make`, `make signoff` |
| 1.4 | 6149921 | `make`, `make signoff` |
| 1.3 | 28895a6 | `make`, `make signoff` |
| 1.2 | 19d4029 | `make`, `make signoff` |
| 1.1 | 051a838 | `make eco-layout eco-views` (release 1.0.1's layout and the metal-only patch on it), `make -j2 signoff` for both |
| 1.0.1 | 6795879 | `make`, `make signoff` |
| 1.0 | d2cca15 | `make signoff` (run r15) |

Sign-off measures most targets. The project's own scripts cover the rest,
and each was seen to fail once on a bad input. `make signoff` runs most of
them after sign-off as `make signoff-scripts`: `xcheck`, `scan-shift`,
`floorplan-check`, `final-floorplan-check`, `topmetal2-check`,
`clock-report`, `equiv-final`, `index-bounds`, `dead-registers`,
`route-margin`, `timing-report`, `slack-against-signoff`, `port-slew`, `beat-order`,
`held-word-proof`, `gate-equiv`, `pose-file-proof`, `power-split` and the
restart, fallback, register-file, lag and held-word probes and the gyro
stream bench. The delay-cell
checks run within `make cts`, `make route` and `make final`, and the route,
load, clock-trim, capture-region and final-setup checks within `make
final`; the SPEF scaling and model check run within `make views`.
`eco-timing`, `eco-compare-refuses`, `gate-equiv-faults`,
`pose-file-proof-faults`, `gate-placement`, `area-report` and
`model-check-swapped` run on their own. [doc/releases.rst](doc/releases.rst) lists what each checks.

## Documents and tools

* [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and the 120 MHz grade's budgets
* [doc/interface.rst](doc/interface.rst): ports, transfers, resets and where requests meet
* [doc/microarchitecture.rst](doc/microarchitecture.rst): units, schedules and the banks' read control
* [doc/integration.rst](doc/integration.rst): what the chip's top level receives and must provide
* [doc/power.rst](doc/power.rst): release 1.2's power plan and results
* [doc/design_review.rst](doc/design_review.rst): faults found by the review rounds and their fixes
* [doc/releases.rst](doc/releases.rst): the releases, their full results, the project's checks and the open items
* [runs/README.rst](runs/README.rst): layout and sign-off runs, with a record of each that decided something
* [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence tools, which step each runs, and their versions
