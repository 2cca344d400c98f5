# Mulberry-EZ

Mulberry-EZ is the early depth and visibility-buffer unit of a GPU pixel front end. It takes up to four quads per
clock from one raster engine, tests them against 32x32 depth tiles held in SRAM, and sends visible quads to shader
launch. Pass 1 writes the depth and primitive ID of every sample that passes the depth test, and pass 2 passes a
sample only where both match, so exactly one primitive shades each sample. The top `mulberry_ez` holds the quad
distributor, the visible-quad merge, the tile load/store engine with two staging SRAMs and the register ring, and
places the hardened slice `mulberry_slice` four times. Each slice holds two ping-pong tiles in 16 SRAMs. The target
is ASAP7 at 850 MHz (SS, 0.63 V, 100 C).

![Top level of run T9 as placed: four slices in a 2x2 array with their channels, staging SRAMs in the east band, cells coloured by unit](runs/layout_top_place.png)

## Status

Figures come from the runs named in each row (`runs/index.rst`), made with the flow of commit `8bbf251` (runs S5 and
T6), `90cefaf` (run T7), `179d421` (run F3), `c4d6aca` (run T8a) or `7e1a5a7` (run T8b), unless a row says otherwise. The databases of S5, T7 and F1 were lost
with their machine, and `make` rebuilt them from the committed files: S5 came back with its 16 recorded figures
unchanged, and the final slice as run F3. The slice's RTL is frozen at commit `bc8b0da`. The top's RTL changed once
after freeze, at `3836889`, where the distributor's read select and steering registers were replicated to cut the
worst path of run T5 (design review DR-34); the bench, coverage and mutants pass on it.

- Base slice: run S5 gives SIGNOFF PASS (recorded in `runs/signoff.csv`). It is run S4's layout with its clock sinks
  brought inside 230 to 290 ps at SS (`runs/r12_slice_clock_spread.rst`).
- Base top: T7's recorded sign-off is SIGNOFF OPEN (every miss stands in `signoff/pending`). Routing, DRC, LVS, IR,
  clocks, equivalence, crossings and the function checks pass; setup at SS misses by 8.9 ps on 12 endpoints, hold at
  FF by 3.0 ps on 11 endpoints, and 9 pins exceed the slew limit at SS (`runs/r14_top_clock_distribution.rst`).
- The rebuild of the top (runs T8a and T8b, `runs/r15_top_rebuild.rst`) found three faults of the flow, now fixed in
  it: detours around a slice that slew repair led back over it (171 overflows), the band and slice reset registers
  merged by synthesis (the L2 and quad output ports 14.6 ps short after both ECO rounds), and a tree stage whose
  target could fall below what the regions reach (registers from 441 to 945 ps). A second ECO round on the extracted
  wires of the first is in the chain. T8b, on the whole corrected flow, routes to 0 markers and meets output setup
  and hold at every corner in a sign-off run without record, and misses setup at SS by 50.8 ps on 12 clock gate
  enables of lane 3 fed from `quad_valid[3]` through two hold buffers of the first ECO round, with 5 pins over the
  slew limit at SS. Its recorded sign-off is SIGNOFF FAIL: 25 groups pass (DRC, LVS, routing, IR, equivalence,
  function), setup and slew stay open, and clocks fail on one port register 77.6 ps from the port registers' mean
  at SS (58.8 ps allowed) and one clock pin at 101.7 ps of slew at TT; all three stand in `signoff/pending`.
- Final revision (D24S8 stencil): the slice, routed in the base outline, pins and SRAM places, gives SIGNOFF PASS
  (run F3, recorded, with the base's clock window stage). Bench, coverage and mutants pass at both levels (F2). The
  final top's flow ran on T5's database as a trial with its repair and route switched off (FT1); it is not built on
  a signed-off base top (`runs/r13_final_slice.rst`).

Nothing is signed off at the top yet, so the block is not signed off.

| Target | Limit | Base revision | Run | Final revision | Run |
|---|---|---|---|---|---|
| Throughput | 16 samples per clock | 16.0 with two lanes in phase; 14.8 with four lanes in phase (open) | B2, B4 | 16.0; 14.8 (open) | F2 |
| Latency, quad in to visible quad out | at most 12 cycles | 10 | B4 | 10 | F2 |
| Core clock | 1.176 ns at SS | slice: setup +25.9 ps SS, hold +15.3 ps FF; top: setup -8.9 ps SS, hold -3.0 ps FF (open) | S5, T7 | slice: setup +14.3 ps SS, hold +12.8 ps FF | F3 |
| Insertion delay, block pin to any flop or SRAM | at most 595 ps | flat block 583.3 ps at SS for core_clk (441.8 TT, 367.5 FF), ring_clk 284.8 ps; slice alone 237.3 to 281.4 ps from its pin | T7, S5 | slice alone 222.0 to 264.9 ps (230 ps floor of the design budget open) | F3 |
| Clock skew | at most 100 ps | flat block core_clk 93.5 ps at SS, 65.4 TT, 56.4 FF; ring_clk 47.6 ps at SS; slice alone 42.0 ps | T7, S5 | slice alone 35.9 ps | F3 |
| Clock slew | 60 ps at TT | slice 40.0 ps; top 59.3 ps | S5, T7 | slice 29.3 ps | F3 |
| SLVT share | at most 32% of cells | 6.7% over the 191,782 cells of the whole block | T6, S5 | | |
| Slice utilization | 50% base, about 54% final | 49.97% at the floorplan | S3 | 54.93% in the base outline | F1 |
| Channels between slices | at most 12 um, plain | 11.952 um vertical and 11.874 um horizontal, only buffers and inverters in them | T6 | | |
| Static IR drop | 0.75% slice, 2.25% top | slice 0.366%; top 2.00% VDD | S5, T7 | slice 0.366% | F1 |
| Cells | slice 25,000 (27,000 final), top 15,000, block about 115,000 (estimates) | synthesized: slice 23,922, top 37,346; logic cells as placed: slice 21,850, top 34,857, block 122,257; 66 SRAMs | S5, T6 | slice 25,577 synthesized, 27,207 routed less hold and clock buffers | F1 |
| Outlines at RTL freeze | | slice 83.808 x 162.27 um (13,599.5 um2), top 241.758 x 383.778 um (92,781.4 um2) | S3, T1 | the base outlines | F1 |
| Bench | every run passes | 16 of 16 at the block | S5, T6 | 16 of 16 | F2 |
| Scan shift | every chain | slice 4 chains of 1,140; whole block 20 chains, all 31,293 scan flops, longest 4,087 | S5, T6 | | |
| Power at TT from the workload | | slice 95.7 mW; block 405.5 mW (SRAMs at 2 mW each) | S5, T7 | slice 96.2 mW | F1 |
| Mutants | sign-off bars | met at both levels | S5, T6 | met at both levels | F2 |
| Coverage | 90% lines and branches | 100% lines and branches at both levels | S5, T6 | at least 90% at both levels | F2 |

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
| `make signoff` | both levels of the base revision to GDS and hand-off views, `signoff run --record` on each, then the own checks and their bad-input runs (hours) |
| `make slice-insertion`, `make slice-eco` | the slice's clock window stage and ECO stage on its routed database (run S5) |
| `make top-grt`, `make top-route`, `make top-eco` | the top's global route with setup repair, detailed route, and ECO stage on the extracted route; all in the chain (run T6) |
| `make top-eco2` | the top's second ECO round on the extracted wires of the first round's route, in the chain (runs T8a, T8b) |
| `make top-eco3`, `make top-eco4` | the top's third round (constant slice pins, far registers, a late gate chain, hold buffers off setup paths) and fourth round (port paths with the budgets' reference chosen on extracted wires, input hold for the flat block), in the chain (run T9) |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, self-contained SDC per mode and clock insertion reports for each level and revision, in `build/handoff` |
| `make pictures` | the layout pictures in `runs/` from the final databases |
| `make -f Makefile -f eco/final/final.mk final-slice-signoff` | the final revision's slice from the patched RTL (run F1) |
| `make checks` | the own checks |
| `make checks-bad-inputs` | each own check shown failing on its bad input |

Set `CPUS` and `NUM_CORES` to pin the flow's threads; runs repeat exactly at a fixed thread count.

## Open items

- Top timing (run T7): setup -8.9 ps at SS on 12 endpoints (candidate registers of the lane buffers into the
  distributor's select copies) and -2.2 ps on two output ports, hold -3.0 ps at FF on 11 endpoints (L2 response
  inputs), and 9 pins over the 200 ps slew limit at SS. The flat timing check adds hold -9.0 ps at FF on a path from
  slice 1 into the tile engine.
- The flat block's core_clk meets the 595 ps and 100 ps limits (583.3 ps and 93.5 ps at SS in T7) but not the
  design budgets of 560 ps and 90 ps.
- The top on the current flow (run T8b, `runs/r15_top_rebuild.rst`) fails its recorded sign-off on two clock pins and
  has no own checks. Its
  setup misses come from the first ECO round: hold buffers on the `quad_valid` inputs' path to the lane buffers'
  clock gates, and early clock leaves delayed under the `credit_ok` registers. The databases of T7 are gone, so
  T7's figures can no longer be checked again.
- Hold buffers: 4,337 in T7 (T5 10,181).
- Throughput with all four lanes in phase is 14.8 to 16 samples per clock, not 16 (run B4). Runs of up to 4 quads
  per slice reach 15.9 or more, runs of 8 reach 15.5 to 15.8, and runs of 16 are bound by the eight-entry lane
  buffers to 15.75 at best.
- Mutant survivors that no port sequence can show: the lost resets of s2_valid and s3_valid and of a synchronizer's
  second stage (redundant with the reset length), extra writes to an empty store FIFO entry (proved unreachable), and
  one that shrinks the in-flight window to 4 (changes only the rate under output stalls, which no test measures).
- The own clock-tree check judges func mode only. In shift mode OpenSTA passes no rising edge through an ICG whose SE
  is held at 1, and the tree's cells and wires are the same in both modes.
- The own checks of T7 read the netlist and SPEF of a sign-off run of the same database without `--record`
  (`build/signoff/t7_check`), not those of the recorded run.
- Final revision: the slice's sinks reach 222.0 ps at SS against the 230 ps floor of the design budget, since its
  clock window stage lifts only the earliest few of the 1,456 sinks under 230 ps (run F3). The final top is to be
  built on a signed-off base top; its ECO route needs about 21 GB. Release 1.0 is not made.

The test command is `make ci`. The locked `cells` settings (50,000 and 30,000) are ceilings on the synthesized counts,
twice the specification's estimates; the project reports against the estimates themselves (`doc/plan.rst`).
