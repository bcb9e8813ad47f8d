# WAVELET-RSC rolling-shutter correction engine

`rsc_top` removes the row-by-row skew of a rolling-shutter mono sensor of up
to 1024 x 768 pixels at 8 bits. It integrates a gyro stream into one
homography per two-row group, solves for each output anchor the source row
whose exposure time matches it, and resamples the frame with a bilinear
filter at one output pixel per `core_clk` cycle, 100 Mpx/s at 100 MHz. The
block is hardened flat on IHP SG13G2 with eight 1024 x 32 two-port SRAMs as
line buffers, for the camera SoC's top level.

![Layout of rsc_top: two strips of four SRAMs, the logic channel between them, the PLL corner at the south-east](doc/images/layout.png)

*Final layout of runs r08 and r10 (made at commit 8167ed6, rebuilt unchanged since): Metal1 in grey, the Metal5 grid
and wires in blue, the TopMetal1 straps in orange. The eight SRAMs stand in
two strips with their pins facing the logic channel. The empty south-east
corner is the chip's PLL.*

## Status

The final design (commit 1dd93e0, run r10) gives **SIGNOFF PASS** from
`signoff run signoff/rsc_top.toml`, and the project's own checks pass on it.
The RTL has been frozen since commit 74fb2ad, and a clean clone of any later
commit up to d1e9323 rebuilds r10's final DEF, byte for byte. From commit
4ba4c1a the global route's capacity follows the specification's routing
section, which changes the routed layout (run r12). That layout passes
sign-off's timing and clock checks but has not yet been through a whole
sign-off. One target of the
specification is missed: the cell count is 36% above the plan, and one
review item stays open (see Open items). Every figure below is from run r10
unless the row says otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| Clock, `core_clk` 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack 1.111 ns (func, mbist), 3.577 ns (shift at 25 MHz, `scan_en` timed) | r10 |
| Hold at the fast corner, 50 ps uncertainty | hold slack 0.126 ns, every mode | r10 |
| Port budgets: pixel in 4.0 ns, pixel out 5.5 ns, gyro 9.0 ns, BIST 5.0 ns, scan 16 ns | met in every mode and corner (sign-off `sdc` and `slack`) | r10 |
| One output pixel per cycle sustained | 1.000 pixels per cycle over the workload's last frame | r10, bench `workload` |
| Register-file read port: registered data one cycle after its registered address, no added stage | RTL assertion `a_read_port` on all four ports, held in all eleven bench runs | r10, bench |
| Solver loop, one estimate to the next, 14 cycles at most | 12 cycles, RTL assertion in every bench run | r10, bench |
| Utilization 52% (cells and macros over the core less the PLL keep-out) | 51.7%; sign-off's whole-core figure 48.7% | r10, `make final-floorplan-check` |
| Rectangle 1.6:1, PLL corner 20% x 30% free on every layer | 3,139.20 x 1,961.82 um (1.6001); nothing in the corner | r10, floorplan check |
| Static IR drop 3% per rail | 0.045% (0.54 mV) inside the block, fed at its TopMetal1 pins | r10 |
| Grid on Metal5 and TopMetal1, nothing on TopMetal2 | no TopMetal2 shape; TM2.bR check passes | r10, `make topmetal2-check` |
| Full scan, ten chains, within 10% within a clock | 9 chains of 710 to 711 on `core_clk`, 1 of 275 on `gyro_clk`; shift simulation passes on all ten | r10, `make scan-shift` |
| DRC (main and extra rules) and LVS | 0 markers; LVS clean | r10 |
| About 32,000 cells | **43,491 cells at synthesis (missed)**; 52,531 placed with tree, repairs and hold cells | r02, r10 |

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: function, number formats, flow control, clocks, modes, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, resets, and what happens where requests meet |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | units, their signals, the solver's and mapper's schedules |
| [doc/design_review.rst](doc/design_review.rst) | faults found by the two review rounds and their fixes |
| [doc/integration.rst](doc/integration.rst) | what the chip's top level receives and must provide |
| [runs/README.rst](runs/README.rst) | the table of layout and sign-off runs, and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

## Building

You need the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow scripts'
IHP platform under `$FLOW_HOME` (for the cell views and extraction rules),
OpenROAD and KLayout for pictures and the GDS merge, and the `signoff`
command, which is the project's sign-off. The synthesis, layout, simulation
and equivalence tools are named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's design, bench, coverage and mutants; synthesis, floorplan, scan and global placement with their checks; equivalence of that netlist with the RTL; the early sign-off of every mode; the floorplan and scan check |
| `make bench` | the testbench's eleven runs in the simulator |
| `make` | synthesis, every layout stage to the final GDS, the hand-off views, and the equivalence check |
| `make views` | GDS, LEF, netlists, SPEF, and an SDC with slow and fast Liberty for each mode under `build/rsc_top/views/`, with each model checked against the block's own timing |
| `make signoff` | everything above, then `signoff run signoff/rsc_top.toml`, then the project's own checks |
| `make signoff-scripts` | the project's own checks alone (see below) |

Give `THREADS=N` to pin the thread count. `build/` may be a link to a cache
folder. A stage is rebuilt when the content of its inputs changes.

## Checks of the project's own

Sign-off measures most targets. These scripts cover the rest, and each was
seen to fail once on a bad input:

| Check | Script | Target |
|---|---|---|
| no control output unknown after reset, in four states | `tb/xcheck_tb.sv` | `make xcheck` |
| scan shift through all ten chains of the final netlist | `tb/scan_tb.sv`, `scripts/scan_lengths.py` | `make scan-shift` |
| utilization by the 52% rule, keep-out, pin sides, macro strips, chains, layers | `scripts/check_floorplan.py` | `make floorplan-check`, `make final-floorplan-check` |
| TopMetal2 spacing beside wide lines (TM2.bR) | `scripts/check_topmetal2.py` | `make topmetal2-check` |
| register-file read latency, solver loop of 14 cycles at most, pose writes outside windows in flight | assertions in the RTL, active in every bench run | `make bench` |
| insertion delay and skew of each clock at each corner | `flow/clock_report.tcl` | `make clock-report` |
| timing models within 20 ps of the routed block's timing at sample ports of every interface, mode and corner | `scripts/check_models.py`, `flow/model_check.tcl` | `make views` |

Flat timing across a hierarchy does not apply: the block is flat.

## RTL freeze

The RTL was frozen at commit 74fb2ad (43,491 cells at synthesis, `ENTRIES`
at 12), and no RTL file has changed since. The outline was then sized by the
52% rule from the placed cell area: 3,139.20 x 1,961.82 um, a die area of
6,158,545 um2.

## Open items and weaknesses

* **Gyro fallback timing** (review item DR-20). A pose falls back to the last
  rates when the next output row waits for it and the input is stalled,
  idle for 2,048 cycles, or done with the frame. With a gyro whose beats come
  100 us apart, the poses of a frame's last rows can therefore be
  extrapolated before their beat arrives, although the gyro is running. The
  planned fix starts the fallback only after no beat has come for longer
  than the longest beat interval. No test shows the case yet.

* **Cell count.** Synthesis gives 43,491 cells against the plan's about
  32,000, with `ENTRIES` at its least, 12. Two RTL rounds shared the
  solver's and mapper's multipliers and slimmed the anchor FIFO (56,622 to
  43,491). The arithmetic units, whose widths the specification fixes, hold
  the rest ([runs/r02](runs/r02_synthesis_size.rst)). The outline was sized
  from this count, so the die is larger than the plan's estimate. The miss
  stands in `signoff/pending`.
* **Mutants.** 27 of 30 drawn mutants are caught (the bar is 26), and every
  control mutant. The three survivors were each given a better test and are
  argued unreachable from the ports: a saturation bit that the
  specification's ranges never reach (`reciprocal.sv:125`), a write enable of
  bank 2 that can only rewrite the word it already holds (`line_buffer.sv:39`),
  and the reset value of the current configuration bank's `cx`, which every
  start of frame reloads from a register with the same reset value
  (`config_decoder.sv:139`).
* **Equivalence.** The final netlist is proved equal to the RTL except for
  383 of 22,588 compare points (the resampler's filter outputs), which rest on
  20,000 random cycles. The project's own equivalence job lets a netlist take
  any value where the RTL reads past the end of an array, which happens only
  at pointer values that the design never reaches.
* **Bench runs that fail.** `gyro_ahead_stop` measures `pixel_in_tready`
  low for 17,374 cycles after the last beat of a stream that stops near a
  frame's top, above the interface's bound of 16,778. `reset_both`, which
  starts from random register values, trips RTL assertions before the first
  reset. Both stand in `signoff/pending`.
* **Not checked.** Metal density (the chip adds fill), the SRAMs' insides
  (the kit's black boxes), and the drop of the chip's grid, which adds to the
  block's. The timing models leave out the crossings' exceptions.
* The ECO's load repair also upsizes some large drivers whose own limit is
  higher than the lowered one ([runs/r07](runs/r07_load_eco.rst)).
