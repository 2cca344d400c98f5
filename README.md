# Mulberry-EZ

Mulberry-EZ is the early depth and visibility-buffer unit of a GPU pixel front end. It takes up to four quads per
clock from one raster engine, tests them against 32x32 depth tiles held in SRAM, and sends visible quads to shader
launch. Pass 1 writes the depth and primitive ID of every sample that passes the depth test, and pass 2 passes a
sample only where both match, so exactly one primitive shades each sample. The top `mulberry_ez` holds the quad
distributor, the visible-quad merge, the tile load/store engine with two staging SRAMs and the register ring, and
places the hardened slice `mulberry_slice` four times. Each slice holds two ping-pong tiles in 16 SRAMs. The target
is ASAP7 at 850 MHz (SS, 0.63 V, 100 C).

![Routed top level (run T5): four slices in a 2x2 array, staging SRAMs in the east band, M8 and M9 supply mesh over all](runs/layout_top.png)

## Status

Nothing is signed off yet. The RTL of both levels is frozen at commit `bc8b0da`. The base revision (D24) of the slice
passes its own sign-off run: run S4 takes the routed database of run S3 through the ECO stage, which repairs the last
slew and hold misses, and gives SIGNOFF PASS (recorded in `runs/signoff.csv`). The top was routed a second time
(runs T2 and T3) and then with a reworked grid, channel keep-outs and clock tree (runs T4 and T5). Run T5 meets the
IR drop limit (2.00% on VDD), keeps the channels clear and passes LVS, equivalence, gate-level simulation, bench,
coverage and mutants; setup at SS, hold, slew, clock slew, port skew and 9 router markers are open (runs/r11). The
final revision (D24S8 stencil) exists as patches in `eco/final`, and its bench passes at the block level; its layout
is not built. Every open item stands in `signoff/pending`.

The figures below come from the runs named in each row (`runs/index.rst`). Runs S3, S4 and T1 to T5 and the bench
runs were made on the RTL of commit `bc8b0da`. The flow of T5 is the flow of this commit, with the detailed route
capped at 21 passes (`TOP_DROUTE_END_ITER=20`). T5 was built and signed off on the slice views of run S4.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per clock | 16.0 with two lanes in phase; 14.8 with four lanes in phase (open) | bench workload, B2, B4 |
| Latency, quad in to visible quad out | at most 12 cycles | 10 | bench latency, B4 |
| Core clock | 1.176 ns at SS | slice: setup +28.3 ps at SS, hold +15.7 ps at FF; top: setup -125.6 ps at SS, hold -81.6 ps at SS and -86.1 ps at FF (open) | S4, T5 |
| Insertion delay, block pin to any flop or SRAM | at most 595 ps | slice alone 261 ps mean at SS; flat block 810.9 ps at SS (open) | S3, T3 |
| Clock skew | at most 100 ps | slice alone 57.5 ps; flat block 314.1 ps at SS, 245.4 ps at FF (open) | S4, T3 |
| Clock slew | 60 ps at TT | slice 40.0 ps; top 69.9 ps on 8 of 12,693 pins (open) | S4, T5 |
| SLVT share | at most 32% of cells | 6.6% over the 200,811 cells of the whole block | S4, T3 |
| Slice utilization, base netlist | 50% | 49.97% at the floorplan | S3 |
| Channels between slices | at most 12 um, plain | 11.952 um vertical and 11.874 um horizontal, only buffers and inverters in them | T5 |
| Static IR drop | 0.75% slice, 2.25% top | slice 0.366%; top 2.00% VDD, 1.34% VSS | S4, T5 |
| Slice size | 25,000 cells (estimate) | 23,922 synthesized, 21,850 logic cells routed at a window of 12 | S3 |
| Top size | 15,000 cells (estimate) | 36,967 synthesized; the clock tree stage adds 10,181 hold buffers | T5 |
| Outlines at RTL freeze | | slice 83.808 x 162.27 um (13,599.5 um2), top 241.758 x 383.778 um (92,781.4 um2) | S3, T1 |
| Bench | every run passes | 12 of 12 | B4, S3 |
| Scan shift | every chain | slice 4 chains of 1,140; whole block 20 chains, all 30,933 scan flops, longest 3,967 (check-scan-top) | S4, T3 |
| Power at TT from the workload | | slice 95.7 mW (SRAMs at 2 mW each); block 404.6 mW (four slices at 95.7 mW each, 18 SRAMs at 2 mW) | S4, T5 |
| Mutants | sign-off bars | met at both levels (90%, control 95%) | CI, S3 |
| Coverage | 90% lines and branches | 100% lines, 100% branches at both levels | CI, S3 |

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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | the run table and the records of runs that decided something |

## Building

The project needs the machine's EDA tools: OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`, which judges every level and is the project's
sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the slice through placement with its checks, and the early sign-off of both levels (about 10 minutes on 4 cores) |
| `make place` | both levels through placement |
| `make signoff` | both levels to GDS and hand-off views, `signoff run --record` on each, then the own checks and their bad-input runs (hours) |
| `make slice-eco` | the slice's ECO stage on its routed database, ahead of its final database (run S4) |
| `make top-eco` | the top's ECO stage on its routed database; not in the chain (run T2) |
| `make checks` | the own checks |
| `make checks-bad-inputs` | each own check shown failing on its bad input |

Set `CPUS` and `NUM_CORES` to pin the flow's threads; runs repeat exactly at a fixed thread count.

## Open items

- Top timing (run T5): setup -125.6 ps at SS on the distributor's paths to the south slices, which lost about 150 ps
  from the tree stage's estimate to the route, output setup -99.6 ps on the feed-through `scan_out[5]`, hold -81.6 ps
  at SS and -86.1 ps at FF (845 endpoints), 199 pins over the slew limit, clock slew 69.9 ps at TT and port skew
  83.8 ps. The routed database needs an ECO stage for setup, slew and hold on extracted wires.
- The detailed route of T5 was capped at 21 passes and leaves 9 spacing markers at slice 3's north-east corner, two
  of which the DRC deck also reads (M4.S.1). T5's recorded verdict is FAIL on routing, DRC and the IR check's
  stale pending row.
- Over the flat block, insertion reached 810.9 ps and skew 314.1 ps at SS on T3; flat timing, the flat clock tree
  and the block's scan shift were not run on T5.
- Throughput with all four lanes in phase is 14.8 to 16 samples per clock, not 16 (run B4). Runs of up to 4 quads
  per slice reach 15.9 or more, runs of 8 reach 15.5 to 15.8, and runs of 16 are bound by the eight-entry lane
  buffers to 15.75 at best.
- Mutant survivors that no port sequence can show: the lost resets of s2_valid and s3_valid and of a synchronizer's
  second stage (redundant with the reset length), extra writes to an empty store FIFO entry (proved unreachable), and
  one that shrinks the in-flight window to 4 (changes only the rate under output stalls, which no test measures).
- The own clock-tree check judges func mode only. In shift mode OpenSTA passes no rising edge through an ICG whose SE
  is held at 1, and the tree's cells and wires are the same in both modes.
- The final revision with stencil: RTL, model and bench patches are in `eco/final`, and the block's bench passes on
  them (16 of 16 items). The slice's ECO flow (`eco/final/final.mk`) takes the base outline, pins, SRAM places and
  taps from the base database. Its first run (seven threads, not recorded) reached 54.93% utilization in the base
  outline and a sign-off run without `--record` that failed only on the missing record row: setup +14.1 ps at SS,
  hold +12.8 ps at FF, frozen 4 of 4, DRC on 36 of 153 windows. The flow is not yet in `make signoff`, the own checks
  were not run on it, and the top of the final revision is not built.

The test command is `make ci`. The locked limits give 50,000 and 30,000 cells as the planned sizes, twice the
specification's estimates of 25,000 and 15,000. The project reports against the specification's figures and lists
the difference in `signoff/pending`.
