# Mulberry-EZ

Mulberry-EZ is the early depth and visibility-buffer unit of a GPU pixel front end. It takes up to four quads per
clock from one raster engine, tests them against 32x32 depth tiles held in SRAM, and sends visible quads to shader
launch. Pass 1 writes the depth and primitive ID of every sample that passes the depth test, and pass 2 passes a
sample only where both match, so exactly one primitive shades each sample. The top `mulberry_ez` holds the quad
distributor, the visible-quad merge, the tile load/store engine with two staging SRAMs and the register ring, and
places the hardened slice `mulberry_slice` four times. Each slice holds two ping-pong tiles in 16 SRAMs. The target
is ASAP7 at 850 MHz (SS, 0.63 V, 100 C).

![Top level of run T11 as placed: four slices in a 2x2 array with their channels, staging SRAMs in the east band, cells coloured by unit](runs/layout_top_place.png)

## Status

Commit of this text: the change after release 1.0 to the tile engine's load rate and to shift-mode timing, not yet
signed off at the top. The tile engine now returns each L2 response credit as the response arrives and lets a load
read only in its own slice's turn, so a load streams one word a cycle (bench run `load_rate`: 525, 544 and 624
cycles from first read to visible quad at read latencies 1, 20 and 100, for one to four slices, bound 512 plus the
latency plus 40; 650, 669 and 749 for one slice before). The workload's tile swap is now 1,785 cycles, inside the
1,792-cycle budget but not the 1,764 that release 1.0 measured. Both SDCs now hold `scan_en` at 1 in `shift` at the
scan flops' SE pins only, so every register behind a clock gate is timed in `shift` (before, 2,320 of the slice's
4,576 register clock pins had no rising arrival there). Run S6/F5 rebuilt both slices from a clean build folder under
the new constraints and signed them off (SIGNOFF PASS, 28 and 29 groups; shift hold +15.3 and +10.2 ps at FF,
func figures as S5 and F4, `runs/r25_load_rate_shift.rst`). Run T12, the base top from synthesis with the new tile
engine, has reached its final database with zero route markers, but its GDS, both tops' sign-off, the final top's
ECO, the own checks of the tops and the release runs have not run, so the top figures below are still release
1.0's, which no longer describe the committed RTL and constraints.

Release 1.0 is commit `f6cebba` (tag `release-1.0`). Both levels of both revisions give SIGNOFF PASS in their
recorded sign-off runs (base slice S5, base top T11r, final slice F4, final top FT6r), `signoff run --release`
passes on all four configurations (run RL), and the own checks pass on the same netlists and SPEF. The account of how
each of those databases came about, runs T5 to T11 and FT1 to FT6, is in `runs/release_1_0.rst`.

Release 1.0.1 rebuilds release 1.0 from a clean clone with `make signoff` (run RB1, `runs/r24_clean_rebuild.rst`).
So far both slices of both revisions came back with every database of release 1.0 (the same DEF, netlists, views
and layout), their recorded sign-off on a copy of them gave SIGNOFF PASS with `runs/signoff.csv` unchanged, and the
base top's detailed route is T8b's. The top's ECO rounds, the final top, the recorded runs in the rebuild's own build
folder, the release runs and the own checks have not run yet, so the figures below are release 1.0's.

| Run | Level | Commit of the flow | Record |
|---|---|---|---|
| S3 | base slice, floorplan | `682e490` | `runs/r07_slice_third_run.rst` |
| S5 | base slice, signed off | `8bbf251` | `runs/r12_slice_clock_spread.rst` |
| T1 | base top, outline | `36e2a5c` | `runs/r08_top_first_route.rst` |
| T6 | base top, synthesized size | `8bbf251` | `runs/r14_top_clock_distribution.rst` |
| T11, T11r | base top, signed off | `e30ec46` (configuration `f6cebba`) | `runs/r19_top_sink_window.rst`, `runs/r20_signoff_release.rst` |
| F1, F2 | final slice, outline and function | `7a1878d` | `runs/r13_final_slice.rst` |
| F3 | final slice, scan chains | `179d421` | `runs/r13_final_slice.rst` |
| F4 | final slice, signed off | `0173d5e` | `runs/r13_final_slice.rst` |
| FT6, FT6r | final top, signed off | `97c6066` (configuration `f6cebba`) | `runs/r19_top_sink_window.rst`, `runs/r20_signoff_release.rst` |
| B2, B4 | bench, throughput and latency | `5374f9a`, `e2bbeba` | `runs/r03_bench_first_runs.rst`, `runs/r06_distributor_match.rst` |
| B6 | bench, far tile rows | `885381f` | `runs/r21_far_tiles.rst` |
| RL | release runs, all four | `f6cebba` | `runs/r20_signoff_release.rst` |
| B7 | bench, stall rate and mutant proofs | `9390d00` | `runs/r22_mutant_tests.rst` |
| H1 | hold buffers by class, all four | `6ba1027` | `runs/r23_hold_buffers.rst` |
| RB1 | clean rebuild by `make signoff` | `c6ddc82` | `runs/r24_clean_rebuild.rst` |

| Target | Limit | Base revision | Run | Final revision | Run |
|---|---|---|---|---|---|
| Throughput | 16 samples per clock | 16.0 in the workload (two lanes in phase); 14.8 with four lanes in phase, recorded with no bound (listed below) | B2, B4, T11r | 16.0; 14.8 | F2, FT6r |
| Latency, quad in to visible quad out | at most 12 cycles | 10 | B4 | 10 | F2 |
| Core clock | 1.176 ns at SS | slice: setup +25.9 ps SS, hold +15.3 ps FF; top: setup +20.7 ps SS, hold +7.7 ps FF; flat block met in both modes at SS, TT and FF (own check; func hold +2.3 ps at FF) | S5, T11 | slice: setup +22.6 ps SS, hold +10.2 ps FF; top: setup +18.4 ps SS, hold +9.7 ps FF; flat block met in both modes at SS, TT and FF (own check) | F4, FT6 |
| Insertion delay, block pin to any flop or SRAM | at most 595 ps | flat block core_clk 473.3 to 547.0 ps at SS (426.8 TT, 360.2 FF; inside the design budget of 560 ps), ring_clk 266.2 ps; slice clock pins 254.6 to 255.7 ps; slice alone 237.3 to 281.4 ps from its pin | T11, S5 | flat block core_clk 472.1 to 546.1 ps at SS (425.7 TT, 359.3 FF; inside the design budget of 560 ps), ring_clk 266.2 ps; slice clock pins 250.2 to 255.6 ps; slice alone 239.2 to 279.4 ps from its pin | FT6, F4 |
| Clock skew | at most 100 ps | flat block core_clk 73.7 ps at SS, 67.7 TT, 64.8 FF; ring_clk 29.5 ps at SS; top port registers 34.8 ps at SS (58.8 allowed); slice alone 42.0 ps | T11, S5 | flat block core_clk 74.1 ps at SS, 66.6 TT, 63.9 FF; ring_clk 29.5 ps at SS; top port registers 34.1 ps at SS; slice alone 34.9 ps | FT6, F4 |
| Clock slew | 60 ps at TT | slice 40.0 ps; top 55.1 ps | S5, T11 | slice 29.4 ps; top 55.1 ps | F4, FT6 |
| SLVT share | at most 32% of cells | 6.9% over the 192,098 cells of the whole block | T11, S5 | 5.1% over the 200,829 cells of the whole block | FT6, F4 |
| Slice utilization | 50% base, about 54% final | 49.97% at the floorplan | S3 | 54.93% in the base outline | F1 |
| Channels between slices | at most 12 um, plain | 11.952 um vertical and 11.874 um horizontal, only buffers and inverters in them | T11 | the same | FT6 |
| Static IR drop | 0.75% slice, 2.25% top | slice 0.366%; top 2.003% VDD | S5, T11 | slice 0.366%; top 2.013% VDD | F4, FT6 |
| Cells | slice 25,000 (27,000 final), top 15,000, block about 115,000 (estimates) | synthesized: slice 23,922, top 37,346; logic cells as placed: slice 21,850, top 34,857, block 122,257; 66 SRAMs | S5, T6 | slice 25,577 synthesized, 27,207 routed less hold and clock buffers | F1 |
| Outlines at RTL freeze | | slice 83.808 x 162.27 um (13,599.5 um2), top 241.758 x 383.778 um (92,781.4 um2) | S3, T1 | the base outlines | F1 |
| Bench | every run passes | 16 of 16 at the block | S5, T6 | 16 of 16 | F2 |
| Scan shift | every chain | slice 4 chains of 1,140; whole block 20 chains, all 31,299 scan flops, longest 4,089 | S5, T11 | slice 4 chains of 1,240; whole block 20 chains, all 32,899 scan flops, longest 4,089 | F3, FT6 |
| Power at TT from the workload | | slice 95.7 mW; block 405.4 mW (SRAMs at 2 mW each) | S5, T11 | slice 96.2 mW; block 407.3 mW | F4, FT6 |
| Mutants | sign-off bars | met at both levels (slice 93.3% of all, 95.0% of control; block 93.3% and 95.0%) | B7 | met at both levels (slice 93.3% and 95.0%; block 93.3% and 95.0%) | B7 |
| Coverage | 90% lines and branches | 100% lines and branches at both levels | S5, T6 | at least 90% at both levels | F2 |

### Closed

- Timing at SS and FF in both modes, with extracted parasitics and OCV, at both levels of both revisions, in the
  sign-off runs and in the flat block (own check).
- Clock insertion and skew inside the specification's 595 ps and 100 ps, and inside the design budgets of 560 ps and
  90 ps, in the flat block of both revisions.
- DRC, LVS, routing, antennas, IR drop, power, equivalence, crossings, bench, coverage and mutant bars at every
  level, and the own checks (scan shift, reset X, SLVT share, channels).

### Open

- Throughput with all four lanes in phase is 14.8 to 16 samples per clock, not 16 (runs B4 and F2). Runs of up to 4
  quads per slice reach 15.9 or more, runs of 8 reach 15.5 to 15.8, and runs of 16 reach 14.8. Such runs ask one
  slice for four quads a clock over R clocks, and the throughput is stated for in-phase traffic of two lanes
  alternating between two slices, which the workload measures at 16.0 under the locked goal. A pass of four-lane runs
  at 16 samples per clock needs lane buffers of at least 6R quads for runs of R (`doc/plan.rst`, Throughput), so no
  finite buffer meets every run length. Run B5 (`runs/r18_inphase_depth.rst`) measured 8 to 32 entries: none reaches
  16 at runs of 16, and the top synthesizes to 73,046 cells at 24 entries against the size check's 45,000. The figure
  is recorded with no bound (design review DR-53).
- The budget that holds the top's registers within 30 ps of the slices' mean sink arrival is not met: 522 of the
  top's 12,269 sinks at SS lie outside it in T11 and 253 in FT6, most of them in the tails of two gate taps that have
  no stage ahead of them to take out (`runs/r19_top_sink_window.rst`).
- Hold buffers: 4,952 in T11 and 5,225 in FT6 (T5 10,181), about half of T5's, not the small fraction aimed at. The
  flat block's func hold margin at FF is +2.3 ps in T11.
- The first three ECO rounds of the top read the SDC ahead of their extracted wires, so they choose the port
  budgets' reference register on a clock without wire (design review DR-46). The fourth round and the final top's ECO
  read the wires first.
- The third round places four tie cells in the vertical channel, and the fifth round moves them out in the chain.
- The base top's ECO rounds 2 to 4 set the slices' early derate to the SDC's own 0.95, so it added nothing to their
  hold repair (DR-48). The flat timing checks pass without it.
- Mutant survivors that no port sequence can show: the lost resets of s2_valid and s3_valid and of a synchronizer's
  second stage (redundant with the reset length), extra writes to an empty store FIFO entry (proved unreachable),
  the lane's `writer` term stuck at 1 in its write enable and the tile port's `request_staged` load condition stuck
  at 1 (both proved with sby, `make mutant-proofs`, run B7, the second under the interface's rules). Sign-off cannot
  read the proofs, so it still lists these two among the slices' survivors.
- The latency run now catches the in-flight window cut to 4, bit 33 of output entry 7 stuck at 1 and the pipeline's
  `s2_reader` stuck at 1 (`make mutant-tests`, run B7, `runs/r22_mutant_tests.rst`). Run B7 ran the bench at all
  four configurations, the mutant draws at both slices and both tops, and coverage and gate simulation on release
  1.0's databases with the new bench, none of them recorded, and release runs of both slices and the base top there
  (SIGNOFF PASS), but none of the final top.
- The recorded sign-off runs and the release runs of release 1.0 ran the bench as it stood before run B6, which ran
  only the function groups on the new bench.
- Open from the change after release 1.0: T12's GDS and sign-off, the final top's ECO on T12 and its sign-off, the own
  checks and release runs of both tops, the hand-off views, and sign-off of `shift` at the top under the new
  constraints. The flat block's own checks now run the clock tree in both modes and fail on a register without a
  rising clock arrival (`check-slice-shift-held-port`, `checks-bad-inputs`), but have not yet run on T12.
- T12's ECO stages were run by two makes: rounds 1 and 2 at eight threads, then a second make at fourteen threads
  (now pinned in the Makefile) ran rounds 3 to 6 and the final stage while the first make also ran round 3 at eight
  threads into the same folder. Its ECO databases were set aside, and `make signoff` makes every round again at the
  pinned fourteen threads from T12's route before sign-off.
- Tile swap 1,785 cycles against 1,764 in release 1.0 (budget 1,792): the loads now hold their slices' turns for
  their first 515 cycles or so. Loads whose L2 latency varies at random still fill staging when responses bunch
  (two slices at latencies 20 to 60 took 756 and 814 cycles in a probe of the engine, 722 and 726 before); the
  bench does not measure that case. With four slices and a response turnaround of 20 cycles, 16 response credits
  cannot carry a beat a cycle (762 cycles, before and after).
- Sign-off's own checks passed `shift` with the held-port constraints in release 1.0; the project's flat timing and
  clock tree checks stand in for that case.
- The model sets a slice's STATUS[0] on stencil register writes in the base revision, where the RTL does not, and
  the bench masks STATUS reads; the model also captures a tile's registers when the bench issues its begin, not at
  the claim, and checks no upper register bits.
- The bench's base `random` seed 2 and final `stencil_random` seed 7 runs moved to extra benches to make room for
  `load_rate` (12 runs per design file), so the release runs no longer run them.
- The DRC deck judged a drawn sample of windows (195 of the top's 975 and 36 of the slice's 153 in run RL).
- `make signoff` has not yet been run to the end from a clean clone (run RB1 reproduced every database of release 1.0
  before this change).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/common/` holds the SRAM, clock-gate and synchronizer wrappers |
| `models/` | simulation models of the three SRAM macros |
| `model/` | the reference model used by the testbench |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for both levels, modes `func`, `shift` and the flow's `flow` |
| `flow/` | ORFS synthesis settings and the project's Tcl stages: floorplan, grid, scan, placement, clock tree, routing |
| `checks/` | the project's own checks: four-state reset, scan shift, clock tree, flat timing, SLVT share, channels |
| `scripts/` | floorplan and placement checks, layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | the run table and the records of runs that decided something |

## Building

The project needs the machine's EDA tools: OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`, which judges every level and is the project's
sign-off. Only its SIGNOFF PASS signs a level off.

`make signoff` builds both levels of both revisions to GDS from a clean checkout, ECOs included, runs `signoff run
--record` on each, and then the own checks of both revisions with their bad-input runs. `make release-runs` runs
`signoff run --release` on the four configurations. The test command is `make ci`.

### CPU plan

The flow is planned for the machine's 15 cores. Thread counts decide the results, so each stage runs at the count
that made its recorded database, pinned in the Makefile: eight threads for every stage, except fourteen for the base
top's sixth ECO round and final stage (run T11) and seven for the final top's ECO (run FT6). The CPU sets only place
the runs and may be changed (`CPUS_BASE`, `CPUS_FINAL`, `CPUS_WIDE`).

| Phase | CPUS_BASE (0-7) | CPUS_FINAL (8-14) |
|---|---|---|
| 1 | base slice synthesis and floorplan | |
| 2 | base slice to GDS and views | final slice to GDS and views |
| 3 | base top to its fifth ECO round | base slice and final slice sign-off |
| 4 | base top's sixth round and final stage on CPUS_WIDE (0-13) | |
| 5 | base top GDS and sign-off | final top ECO, GDS and sign-off |
| 6 | own checks and bad inputs, base | own checks and bad inputs, final |

The whole chain has not yet run to its end in one go. In run RB1 the base slice took 83 minutes, the final slice
2 h 27 min beside it on four cores, and the base top 66 minutes from synthesis to detailed route. A recorded slice
sign-off takes about 10 minutes on seven cores, and a top's about an hour.

The recorded sign-off runs rewrite `runs/signoff.csv`, so they take a lock and run one at a time. The final chain's
make writes its output to `build/signoff_final_chain.log`, and every run appends its wall time, threads and peak
memory to `build/stage_times.log`.

### Resuming

Every stage depends on digests of the committed files and of the tool versions that it reads (`build/digest`), each
rewritten only when its content changes, and every recorded run and own-check phase leaves a stamp when it passes
(`build/signoff/*.pass`). With a build folder brought back under a fresh checkout of the same commit, `make signoff`
runs no stage whose inputs are unchanged and resumes where the last run stopped. A dry run (`make -n`) cannot tell
that a digest stays and lists the stages after it. Remove a stamp to run its sign-off again.

### Targets

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the slice through placement with its checks, and the early sign-off of both levels (about 10 minutes on 4 cores) |
| `make place` | both levels through placement |
| `make signoff` | both levels of both revisions to GDS, the recorded sign-off runs and the own checks (hours, in phases that resume) |
| `make release-runs` | `signoff run --release` on the four configurations |
| `make slice-signoff`, `make top-signoff` | the base slice and base top to GDS and their recorded sign-off (runs S5, T11) |
| `make final-slice-signoff`, `make final-top-signoff` | the final slice from the patched RTL and the final top from the base top's database, with their recorded sign-off (runs F4, FT6) |
| `make top-eco` to `make top-eco6`, `make top-final` | the base top's six ECO rounds on its routed database and its final stage (runs T6 to T11) |
| `make checks`, `make final-checks` | the own checks of each revision |
| `make checks-bad-inputs` | each own check shown failing on its bad input |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, self-contained SDC per mode and clock insertion reports for each level and revision, in `build/handoff` |
| `make handoff-excerpts` | the tops' clock pin, port and histogram excerpts in `runs/handoff` (runs T11 and FT6) |
| `make pictures` | the layout pictures in `runs/` from the final databases |
| `make mutant-tests`, `make mutant-proofs` | run B7: copies of the RTL with the surviving mutants, each failing the bench, and the sby proofs that two of them show at no port |
| `make hold-buffers` | run H1: the hold buffers of the final databases by the path that they fix |
| `make inphase-sweep` | run B5: the in-phase rate and the top's synthesized size for 8 to 32 lane buffer entries and two match orders, on copies of the RTL |

The locked `cells` settings (50,000 and 30,000) are the planned synthesized counts that sign-off's size check reads,
and it passes up to 1.5 times them. They are twice the specification's estimates, and the project reports against the
estimates themselves (`doc/plan.rst`).
