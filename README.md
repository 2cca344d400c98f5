# Mulberry-EZ

Mulberry-EZ is the early depth and visibility-buffer unit of a GPU pixel front end. It takes up to four quads per
clock from one raster engine, tests them against 32x32 depth tiles held in SRAM, and sends visible quads to shader
launch. Pass 1 writes the depth and primitive ID of every sample that passes the depth test, and pass 2 passes a
sample only where both match, so exactly one primitive shades each sample. The top `mulberry_ez` holds the quad
distributor, the visible-quad merge, the tile load/store engine with two staging SRAMs and the register ring, and
places the hardened slice `mulberry_slice` four times. Each slice holds two ping-pong tiles in 16 SRAMs. The target
is ASAP7 at 850 MHz (SS, 0.63 V, 100 C).

![Top level of run T12 as placed: four slices in a 2x2 array with their channels, staging SRAMs in the east band, cells coloured by unit](runs/layout_top_place.png)

## Status

Figures of this text: both slices from runs S6 and F5 (flow of `a32de42`), the base top from run T12 (flow of
`1611cd8`), the final top and the final block's own checks from run FT7 (flow of `ea905b2`), and the tile engine
change's bench from run B12 (patches of this commit). T12 and FT7 are the last finished layouts; the tile engine
change is in neither.

- Base slice and final slice: SIGNOFF PASS in their recorded runs S6 and F5 and in release runs (run RL2).
- Base top: SIGNOFF PASS in its recorded run T12, 29 groups (`runs/r26_tops_signoff.rst`). Its own checks pass on
  the same netlist and SPEF (`make checks-pass`, bad-input runs included), and its release run gives SIGNOFF
  PASS (run RL2). Hand-off views of the base revision were written again from S6 and T12 (`make handoff-base`);
  those of the final revision and the committed excerpts in `runs/handoff` are release 1.0's.
- Final top: SIGNOFF PASS in its recorded run FT7, 30 groups, the final top's ECO on T12 with its route taken to
  zero markers, and in its release run, 31 groups (`runs/r26_tops_signoff.rst`). Its own checks pass on the same
  netlists and SPEF (`make final-checks-pass`). Hand-off views of the final revision are still release 1.0's.
- The tile engine change after sign-off (`eco/tile_engine`, `runs/r27_tile_engine.rst`,
  `runs/r28_tile_engine_staging.rst`, `runs/r29_tile_engine_held_beats.rst`) is carried as patches on copies of the
  frozen sources, with sign-off configurations `mulberry_ez_tile` and `mulberry_ez_final_tile`. In run B12 every
  bench run passes in both revisions, with coverage and mutants (`signoff run --only
  lock,design,bench,coverage,mutants`), and `load_rate` passes with seeds 1 to 16 (`make load-rate-seeds`): a load
  beside stores streams at one word a cycle (525 and 544 cycles from first read to visible quad at read latencies 1
  and 20, bound 512 plus the latency plus 40), one to four slices loading at latencies drawn from 20 to 60 take 583
  to 598 cycles (bound 612), and two or three slices there with L2 using each returned response credit 4 to 12
  cycles late take 583 to 601. Where L2 draws that delay for each credit, loads miss (Open). The change is not laid
  out: the delivered tops and their sign-off are T12 and FT7 without it.

Release 1.0 is commit `f6cebba` (tag `release-1.0`), whose four configurations gave SIGNOFF PASS in recorded and
release runs; `runs/release_1_0.rst` gives the account of its runs. Its RTL and constraints are not those of this
commit.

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
| S6, F5, B8 | both slices signed off; bench, load rate | `a32de42` | `runs/r25_load_rate_shift.rst` |
| T12 | base top, signed off | `1611cd8` | `runs/r26_tops_signoff.rst` |
| FT7 | final top, signed off | `ea905b2` | `runs/r26_tops_signoff.rst` |
| B9, T13, FT8 | bench of the first tile engine change; its ECO on both tops, not finished | `c231e91` | `runs/r27_tile_engine.rst` |
| B10 | bench of the tile engine change, both revisions | `c7c9f61` | `runs/r27_tile_engine.rst` |
| B11 | bench, coverage and mutants of the tile engine change; `load_rate` over 16 seeds | `2177b64` | `runs/r28_tile_engine_staging.rst` |
| B12 | the tile engine change with held beats: bench, coverage and mutants; `load_rate` with slow response turnarounds over 16 seeds | this commit | `runs/r29_tile_engine_held_beats.rst` |
| RL2 | release runs of all four configurations | `8992a32`, `ea905b2` | `runs/r26_tops_signoff.rst` |

| Target | Limit | Base revision | Run | Final revision | Run |
|---|---|---|---|---|---|
| Throughput | 16 samples per clock | 16.0 in the workload (two lanes in phase); 14.8 with four lanes in phase, recorded with no bound (listed below) | B2, B4, T12 | 16.0; 14.8 | F2, F5 |
| Latency, quad in to visible quad out | at most 12 cycles | 10 | B4 | 10 | F2 |
| Core clock | 1.176 ns at SS | slice: setup +25.9 ps SS, hold +15.3 ps FF; top: setup +8.9 ps SS, hold +6.4 ps FF; flat block met in both modes at SS, TT and FF (own check; func hold +6.4 ps at FF, shift hold +6.4 ps at FF) | S6, T12 | slice: setup +22.6 ps SS, hold +10.2 ps FF; top: setup +11.9 ps SS, hold +8.3 ps FF; flat block met in both modes at SS, TT and FF (own check; func setup +11.9 ps at SS, func and shift hold +7.8 ps at FF) | F5, FT7 |
| Insertion delay, block pin to any flop or SRAM | at most 595 ps | flat block core_clk 483.9 to 557.2 ps at SS (364.7 to 425.3 TT, 298.3 to 356.7 FF; inside the design budget of 560 ps), ring_clk 229.8 to 279.7 ps; slice clock pins 253.0 to 256.5 ps; slice alone 237.3 to 281.4 ps from its pin | T12, S6 | flat block core_clk 483.7 to 556.1 ps at SS (364.7 to 424.8 TT, 298.3 to 352.1 FF), ring_clk 229.8 to 279.7 ps; slice alone 239.2 to 279.4 ps from its pin | FT7, F5 |
| Clock skew | at most 100 ps | flat block core_clk 73.3 ps at SS, 60.6 TT, 58.3 FF; ring_clk 49.9 ps at SS; top port registers 37.1 ps at SS; slice alone 42.0 ps | T12, S6 | top port registers 37.7 ps at SS; flat block core_clk 72.4 ps at SS, 60.1 TT, 53.8 FF; ring_clk 49.9 ps at SS; slice alone 34.9 ps | FT7, F5 |
| Clock slew | 60 ps at TT | slice 40.0 ps; top 53.9 ps | S6, T12 | slice 29.4 ps; top 53.9 ps | F5, FT7 |
| SLVT share | at most 32% of cells | 6.8% over the 193,079 cells of the whole block | T12, S6 | 4.9% over the 201,716 cells of the whole block | FT7, F5 |
| Slice utilization | 50% base, about 54% final | 49.97% at the floorplan | S3 | 54.93% in the base outline | F1 |
| Channels between slices | at most 12 um, plain | 11.952 um vertical and 11.874 um horizontal, only buffers and inverters in them (1,706) | T12 | the same | FT7 |
| Static IR drop | 0.75% slice, 2.25% top | slice 0.366%; top 2.003% VDD | S6, T12 | slice 0.366%; top 2.013% VDD | F5, FT7 |
| Cells | slice 25,000 (27,000 final), top 15,000, block about 115,000 (estimates) | synthesized: slice 23,922, top 38,700; 123,301 logic cells over all levels (sign-off's count); 66 SRAMs | S6, T12 | slice 25,577 synthesized, 27,207 routed less hold and clock buffers | F1 |
| Outlines at RTL freeze | | slice 83.808 x 162.27 um (13,599.5 um2), top 241.758 x 383.778 um (92,781.4 um2) | S3, T1 | the base outlines | F1 |
| Bench | every run passes | 16 of 16 at the block | T12 | 16 of 16 | FT7 |
| Bench with the tile engine change (not laid out) | every run passes | 16 of 16, `load_rate` also with seeds 1 to 16 (closest round 552 cycles against 553); loads beside stores 525 to 597, three slices at drawn latencies 538 to 593, two and three slices at turnarounds 4 to 12 583 to 601; coverage 100% lines and branches; mutants 93.3% of all, 95.0% of control | B12 | 16 of 16, the same `load_rate` figures; coverage 100% lines, 99.7% branches; mutants 93.3% and 95.0% | B12 |
| Scan shift | every chain | slice 4 chains of 1,140; whole block 20 chains, all 31,514 scan flops, longest 4,161 | S6, T12 | slice 4 chains of 1,240; whole block 20 chains, all 33,114 scan flops, longest 4,161 | F5, FT7 |
| Power at TT from the workload | | slice 95.8 mW; block 405.6 mW (SRAMs at 2 mW each) | S6, T12 | slice 96.2 mW; block 407.4 mW | F5, FT7 |
| Mutants | sign-off bars | met at both levels (slice 93.3% of all, 95.0% of control; block 93.3% and 95.0%) | S6, T12 | met at both levels (slice 93.3% and 95.0%; block 93.3% and 95.0%) | F5, FT7 |
| Coverage | 90% lines and branches | 100% lines and branches at both levels | S6, T12 | at least 90% at both levels; 100% at the block | F5, FT7 |

### Closed

- Timing at SS and FF in both modes, with extracted parasitics and OCV, in the sign-off runs of both levels of
  both revisions, and in the flat base block (own check; 31,580 register clock pins, none without a rising clock
  arrival in either mode).
- Clock insertion and skew inside the specification's 595 ps and 100 ps in the flat base block, and inside the
  design budget of 560 ps for insertion.
- DRC, LVS, routing, antennas, IR drop, power, equivalence, crossings, bench, coverage and mutant bars in the
  sign-off runs of both levels of both revisions, and the own checks of both blocks (scan shift, reset X, clock
  tree, flat timing, SLVT share, channels).

### Open

- Throughput with all four lanes in phase is 14.8 to 16 samples per clock, not 16 (runs B4 and F2). Runs of up to 4
  quads per slice reach 15.9 or more, runs of 8 reach 15.5 to 15.8, and runs of 16 reach 14.8. Such runs ask one
  slice for four quads a clock over R clocks, and the throughput is stated for in-phase traffic of two lanes
  alternating between two slices, which the workload measures at 16.0 under the locked goal. A pass of four-lane runs
  at 16 samples per clock needs lane buffers of at least 6R quads for runs of R (`doc/plan.rst`, Throughput), so no
  finite buffer meets every run length. Run B5 (`runs/r18_inphase_depth.rst`) measured 8 to 32 entries: none reaches
  16 at runs of 16, and the top synthesizes to 73,046 cells at 24 entries against the size check's 45,000. The figure
  is recorded with no bound (design review DR-53).
- The tile engine change is complete in the RTL and the bench (run B12) but not laid out: the last finished layouts
  are T12 (flow of `1611cd8`) and FT7 (flow of `ea905b2`), without it. Its ECO on T12 and FT7
  (`eco/tile_engine/tile.mk`: netlist edits from `eco_cones.py`, `top_change.tcl`, repair, route, finish), its
  recorded sign-off runs, own checks (`make tile-checks`, `make tile-final-checks`), release runs and hand-off views
  of both revisions (`make handoff-tile`) have not run on this commit's patches. The changed top synthesizes to
  40,874 cells outside the slices (B11's version 41,222), and sign-off's size group passes in both revisions (run
  B12). `make signoff`
  runs them as soon as T12 and FT7 are rebuilt, and `make release-runs` includes them. An earlier version of the
  change was taken through the netlist edits and a first detailed route in runs T13 and FT8, which did not finish.
- Where L2 draws for each returned response credit the cycles until it uses it, from 4 to 12, loads on two and three
  slices at latencies drawn from 20 to 60 miss their bound in every round, by up to 95 cycles (637 to 707 cycles for
  two slices, 621 to 691 for three; `make load-turnaround-drawn`, which fails, run B12). The engine paces response
  credits by the round trip measured last, one credit at a time, and a beat whose round trip is longer comes late.
  The sign-off runs hold the turnaround steady through a load.
- Two hand mutants of the tile engine's held entry survive the bench (run B12): `held_oldest` without its
  `~reserved` term and `new_parkable` without its staged-count term. Each changes only where a beat waits, not what
  enters an unpack register, and costs `load_rate` cycles inside every bound; no bench check measures them.
- One load at read latency 1 and L2 response turnaround 40 shows its quad one cycle inside its bound in every seed
  (552 against 553, run B12). While several slices load, a credit round trip that grows between loads is learned only
  when the first credit's response returns. In a burst of responses with the held register taken, staging writes go
  ahead of the reads that refill unpack registers; no run measures that on its own.
- Where four loads begin with four stores (runs B10 and B12, a probe of the bench not kept), the loads take every
  turn and the stores end 1,804 cycles after their end commands, 12 over the 1,792 that a render at d = 3.5 covers
  (`doc/plan.rst`, Tile swap). The workload's
  `tile_swap_cycles` is 1,823 and its four-lane in-phase rate 14.642 with the change (1,785 and 14.8 without).
- The hand-off views of the final revision were not written again from FT7.
- The budget that holds the top's registers within 30 ps of the slices' mean sink arrival is not met: 1,169 of the
  top's 12,484 sinks at SS lie outside it in T12 (522 in T11, release 1.0), 614 at TT and 9 at FF.
- Hold buffers: the layout picture of T12 counts 4,641 at the top (`scripts/layout_picture.py`'s classes; T11
  4,952, T5 10,181 in run H1), about half of T5's, not the small fraction aimed at. Run H1's breakdown by path has
  not been run on T12.
- The base top's ECO rounds and the final top's ECO keep whatever markers the router leaves after its forty
  iterations; only the final top now has a stage that routes them again. T12's rounds ended with 0 markers.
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
- In T12 and FT7, without the tile engine change, three slices loading at latencies drawn from 20 to 60 take 850 to
  1,002 cycles from first read to visible quad (bound 612), and with request credits returned every 8 to 16 cycles
  one slice can send up to 252 store beats in a row (run B9, `runs/r27_tile_engine.rst`).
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
| `scripts/` | floorplan and placement checks, layout picture, the bench sweeps (in-phase depth, load rate over seeds) |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `eco/final/` | the final revision's patches and ECO scripts |
| `eco/tile_engine/` | the tile engine change: RTL and bench patches, netlist edits and ECO scripts |

Every ECO script of the base top (`flow/scripts/top_eco.tcl` to `top_eco7.tcl`) and of the final top
(`eco/final/top_eco.tcl`, `top_reroute.tcl`) runs in the flow of this commit; no script of an earlier round is kept
outside it. The tile engine change's scripts (`eco/tile_engine`) run in the last phases of `make signoff` and have
not yet run on this commit's patches.

## Building

The project needs the machine's EDA tools: OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`, which judges every level and is the project's
sign-off. Only its SIGNOFF PASS signs a level off.

`make signoff` builds both levels of both revisions to GDS from a clean checkout, ECOs included, and runs `signoff
run --record` on each and the own checks of both revisions with their bad-input runs. Once the tops without the
change are built, it carries the tile engine change by ECO on both and signs the changed tops off with their own
checks (configurations `mulberry_ez_tile` and `mulberry_ez_final_tile`), and then signs off and checks the tops
without the change. `make release-runs` runs `signoff run --release` on the six configurations. The test command is
`make ci`.

### CPU plan

The flow is planned for the machine's 15 cores. Thread counts decide the results, so each stage runs at the count
that made its recorded database, pinned in the Makefile: eight threads for every stage, except fourteen for the base
top's first six ECO rounds and final stage, seven for its seventh round (run T12), and seven for the final top's
ECO. The CPU sets only place the runs
and may be changed (`CPUS_BASE`, `CPUS_FINAL`, `CPUS_WIDE`).

| Phase | CPUS_BASE (0-7) | CPUS_FINAL (8-14) |
|---|---|---|
| 1 | base slice synthesis and floorplan | |
| 2 | base slice to GDS and views | final slice to GDS and views |
| 3 | base top to its detailed route | base slice and final slice sign-off |
| 4 | base top's ECO rounds 1 to 6 and final stage on CPUS_WIDE (0-13) | base top's seventh ECO round |
| 5 | base top GDS | final top ECO and GDS |
| 6 | tile engine ECO on the base top | tile engine ECO on the final top |
| 7 | sign-off of the changed base top | sign-off of the changed final top |
| 8 | own checks of the changed base top | own checks of the changed final top |
| 9 | base top sign-off | final top sign-off |
| 10 | own checks and bad inputs, base | own checks and bad inputs, final |

The whole chain has not yet run to its end in one go. In run RB1 the base slice took 83 minutes, the final slice
2 h 27 min beside it on four cores, and the base top 66 minutes from synthesis to detailed route. In run T12 the base
top's ECO rounds 1 to 6 took 20 to 23 minutes each on fourteen threads and its seventh round 34 minutes on seven,
and the final top's ECO 43 minutes on seven. A recorded slice sign-off takes about 10 minutes on seven cores, and a
top's about 40 minutes on eight.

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
| `make ci` | the test command: bench, coverage and mutants at both levels, bench and coverage of the tile engine change in both revisions with `load_rate` over 16 seeds, the slice through placement with its checks, and the early sign-off of both levels |
| `make place` | both levels through placement |
| `make signoff` | both levels of both revisions to GDS, the recorded sign-off runs and the own checks (hours, in phases that resume) |
| `make release-runs` | `signoff run --release` on the six configurations |
| `make slice-signoff`, `make top-signoff` | the base slice and base top to GDS and their recorded sign-off (runs S5, T11) |
| `make final-slice-signoff`, `make final-top-signoff` | the final slice from the patched RTL and the final top from the base top's database, with their recorded sign-off (runs F4, FT6) |
| `make top-eco` to `make top-eco7`, `make top-final` | the base top's seven ECO rounds on its routed database and its final stage (runs T6 to T12) |
| `make checks`, `make final-checks` | the own checks of each revision |
| `make checks-bad-inputs` | each own check shown failing on its bad input |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, self-contained SDC per mode and clock insertion reports for each level and revision, in `build/handoff` |
| `make handoff-excerpts` | the tops' clock pin, port and histogram excerpts in `runs/handoff` (runs T11 and FT6) |
| `make pictures` | the layout pictures in `runs/` from the final databases |
| `make mutant-tests`, `make mutant-proofs` | run B7: copies of the RTL with the surviving mutants, each failing the bench, and the sby proofs that two of them show at no port |
| `make hold-buffers` | run H1: the hold buffers of the final databases by the path that they fix |
| `make load-rate-seeds`, `make load-rate-seeds-bad` | runs B11 and B12: the bench's `load_rate` with seeds 1 to 16 on both revisions' tile engine change, and on a copy in which no beat waits in the held register for its unpack register, where it must fail |
| `make load-turnaround-drawn` | run B12: the bench's `load_turnaround_drawn` with seeds 1 to 8 on both revisions' tile engine change; fails while its loads miss (Open) |
| `make inphase-sweep` | run B5: the in-phase rate and the top's synthesized size for 8 to 32 lane buffer entries and two match orders, on copies of the RTL |

The locked `cells` settings (50,000 and 30,000) are the planned synthesized counts that sign-off's size check reads,
and it passes up to 1.5 times them. They are twice the specification's estimates, and the project reports against the
estimates themselves (`doc/plan.rst`).
