Runs
====

Each row is one run that decided something. Slack is at SS with OCV and uncertainty, in ps. Placement figures use
ideal clocks and placement parasitics. Records of the runs are in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - slice, window 8
     - placement
     - +120
     - 0
     - not read
     - not routed
     - not run
     - 23,266 cells, die 82.08 x 162.0 um
     - ``r01_first_placement.rst``
   * - R2
     - top
     - placement
     - -225
     - -487,716
     - not read
     - not routed
     - not run
     - 62,303 um2 with macros
     - ``r02_top_scan_enable.rst``
   * - R3
     - top
     - placement
     - +2.2
     - 0
     - not read
     - 0 (trial global route)
     - not run
     - 62,589 um2 with macros, die 238.30 x 383.24 um
     - ``r02_top_scan_enable.rst``
   * - R4
     - slice, window 12
     - placement
     - +140
     - 0
     - not read
     - not routed
     - not run
     - 24,484 cells, die 83.808 x 162.0 um, 50.05% at the floorplan
     - ``r01_first_placement.rst``
   * - R5
     - top, band resets
     - placement
     - no negative slack
     - 0
     - not read
     - not routed
     - not run
     - die 241.758 x 383.238 um
     - ``r02_top_scan_enable.rst``
   * - B1
     - bench, RTL
     - 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15.98 samples per clock, 2 runs failing
     - ``r03_bench_first_runs.rst``
   * - B2
     - bench, RTL
     - 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16.0 samples per clock, all passing
     - ``r03_bench_first_runs.rst``
   * - B3
     - bench, RTL
     - four-lane in-phase variant of the workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12.7 to 16.0 samples per clock
     - ``r04_four_lane_in_phase.rst``
   * - B4
     - bench, RTL
     - workload with maximum match and eight-entry lane buffers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14.8 to 16.0 samples per clock in phase; distributor 18,582 cells, 623 ps synthesized
     - ``r06_distributor_match.rst``
   * - B5
     - bench, RTL copies
     - workload with 8 to 32 lane buffer entries and two match orders (``make inphase-sweep``), no RTL change
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13.2 to 15.8 samples per clock in phase, none 16 at runs of 16; top 37,309 to 94,947 cells synthesized
     - ``r18_inphase_depth.rst``
   * - S1
     - slice, window 12
     - routed, full sign-off
     - +29.6
     - 0
     - +2.8 (FF)
     - 0
     - 4 router markers; deck clean
     - 29,738 placed cells, 4,014 um2, die 83.808 x 162.0 um
     - ``r05_slice_first_signoff.rst``
   * - S2
     - slice, window 12
     - routed, full sign-off
     - +55.8
     - 0
     - -1.7 (FF, 1 endpoint)
     - 0
     - 4 router markers; deck clean
     - 29,758 placed cells, 4,005 um2
     - ``r05_slice_first_signoff.rst``
   * - S3
     - slice, window 12
     - routed, full sign-off, recorded
     - +28.1
     - 0
     - +7.6 (FF)
     - 0
     - 0 router markers; deck clean
     - 34,764 placed cells with fill, 4,382 um2, die 83.808 x 162.27 um
     - ``r07_slice_third_run.rst``
   * - S4
     - slice, window 12
     - ECO on run S3's route, GDS, full sign-off, recorded, SIGNOFF PASS
     - +28.3
     - 0
     - +15.7 (FF)
     - 0
     - 0 router markers; deck clean
     - 34,804 placed cells with fill, 4,387 um2, die 83.808 x 162.27 um
     - ``r09_slice_eco.rst``
   * - T1
     - top
     - routed, GDS, full sign-off, recorded
     - -320.8
     - -38,347.9 (flow's final report)
     - -138.5 (TT)
     - 279 (global route, left for the detailed router)
     - 21 router and rule markers; deck clean
     - 61,296 placed cells, die 241.758 x 383.778 um
     - ``r08_top_first_route.rst``
   * - T2
     - top
     - routed clean, ECO on the extracted route, GDS, full sign-off
     - -415.8
     - -7,840 (sign-off, 154 endpoints)
     - -375.1 (SS)
     - 297 (global route, local, none over a slice)
     - route 0 markers; after the ECO 12 markers, 4 LVS shorts, 6 M4 bends at DRC
     - die 241.758 x 383.778 um, cell area 9,756 um2 with the slices
     - ``r10_top_second_route.rst``
   * - T3
     - top
     - T2's route without the ECO, GDS, full sign-off, recorded
     - -176.6
     - -4,728 (sign-off, 159 endpoints)
     - -212.2 (SS)
     - 297 (as T2)
     - 0 router markers; deck clean; LVS clean
     - die 241.758 x 383.778 um, cell area 9,714 um2 with the slices
     - ``r10_top_second_route.rst``
   * - T4
     - top
     - clock tree, global route; stopped in detailed routing
     - -127.1 (tree stage, placement parasitics)
     - -23,557 (tree stage)
     - -236.6 (SS, tree stage)
     - 431
     - not routed
     - die 241.758 x 383.778 um
     - ``r11_top_third_route.rst``
   * - T5
     - top
     - routed (21 passes), GDS, full sign-off, recorded
     - -125.6
     - -17,340 (sign-off, 329 endpoints)
     - -81.6 (SS), -86.1 (FF)
     - 250
     - 9 router markers; 2 DRC markers (M4.S.1); LVS clean
     - die 241.758 x 383.778 um
     - ``r11_top_third_route.rst``
   * - S5
     - slice, window 12
     - S4's route, insertion stage, ECO, GDS, full sign-off, recorded, SIGNOFF PASS
     - +25.9
     - 0
     - +15.3 (FF)
     - 0
     - 0 router markers; deck clean
     - 34,807 placed cells with fill, die 83.808 x 162.27 um
     - ``r12_slice_clock_spread.rst``
   * - T6
     - top
     - new RTL and clock distribution, routed, ECO, GDS, full sign-off, recorded
     - -13.0
     - -52 (sign-off, 6 endpoints)
     - -6.1 (FF, 22 endpoints)
     - 0
     - 0 router markers; deck clean; LVS clean
     - 52,554 placed cells, die 241.758 x 383.778 um
     - ``r14_top_clock_distribution.rst``
   * - F1
     - final slice
     - D24S8 netlist in the base outline, routed, ECO, GDS, full sign-off, recorded, SIGNOFF PASS
     - +14.1
     - 0
     - +12.8 (FF)
     - 0
     - 0 router markers; deck clean
     - 54.93% at the floorplan, 27,207 logic cells routed without hold and clock buffers
     - ``r13_final_slice.rst``
   * - FT1
     - final top
     - trial: T5's database re-timed with F1's views, route kept, GDS, full sign-off
     - -125.6 (as T5)
     - not read
     - 293 more misses at FF than T5, worst -51.7
     - as T5
     - 9 router markers, 2 DRC markers (as T5)
     - die 241.758 x 383.778 um
     - ``r13_final_slice.rst``
   * - T7
     - top
     - T6's route, ECO without the ring gates' stages, GDS, full sign-off, recorded
     - -8.9
     - -43 (sign-off, 12 endpoints)
     - -3.0 (FF, 11 endpoints)
     - 0 (T6's route)
     - 0 router markers; deck clean; LVS clean
     - die 241.758 x 383.778 um
     - ``r14_top_clock_distribution.rst``
   * - F3
     - final slice
     - F1's chain with the clock window stage, rebuilt from an empty build directory, GDS, full sign-off, recorded,
       SIGNOFF PASS
     - +14.3
     - 0
     - +12.8 (FF)
     - 0
     - 0 router markers; deck clean
     - 54.93% at the floorplan; sinks 222.0 to 264.9 ps at SS
     - ``r13_final_slice.rst``
   * - F4
     - final slice
     - F3's route with the root shift of its clock tree (six buffers nearest the pin at RVT), ECO, GDS, full
       sign-off, recorded, SIGNOFF PASS
     - +22.6
     - 0
     - +10.2 (FF)
     - 0
     - 0 router markers; deck clean
     - 54.93% at the floorplan; sinks 239.2 to 279.4 ps at SS
     - ``r13_final_slice.rst``
   * - T8a
     - top
     - rebuilt from an empty build directory with the two-corner detour, routed, both ECO rounds, GDS; not signed
       off
     - -40.3 (flow mode)
     - -277.5 (flow mode)
     - +11.4 (FF)
     - 0 (171 before the detour fix)
     - 0 router markers; deck clean; LVS clean
     - die 241.758 x 383.778 um
     - ``r15_top_rebuild.rst``
   * - T8b
     - top
     - the corrected flow (reset registers kept, tree stage fixes, weak buffers out of the second ECO round), routed,
       both ECO rounds, GDS, full sign-off, recorded, SIGNOFF FAIL on two clock pins
     - -50.8
     - -233 (sign-off, 12 endpoints)
     - met at every corner
     - 0
     - 0 router markers; deck clean; LVS clean
     - die 241.758 x 383.778 um
     - ``r15_top_rebuild.rst``
   * - T9
     - top
     - T8b's database through the second ECO round, then the third and fourth rounds (constant slice pins, far
       registers, a late gate chain, hold buffers off setup paths, the budgets' reference chosen on extracted wires),
       final, GDS, full sign-off, recorded: every check passes, SIGNOFF OPEN on the in-phase throughput goal only
     - +19.1
     - 0
     - +13.6 (FF)
     - 0
     - 0 router markers; deck clean; LVS clean
     - die 241.758 x 383.778 um
     - ``r16_top_eco_rounds.rst``
   * - T10
     - top
     - T9 with a fifth ECO round (the third round's ties out of the vertical channel), final, GDS, full sign-off,
       recorded: every check passes, SIGNOFF OPEN on the in-phase throughput goal only; own checks in ``make checks``
     - +19.1
     - 0
     - +13.6 (FF)
     - 0
     - 0 router markers; deck clean; LVS clean
     - die 241.758 x 383.778 um
     - ``r16_top_eco_rounds.rst``
   * - T11
     - top
     - T10's fifth-round database through a sixth ECO round (slice pins to SLVT, clock stages out ahead of late taps
       and gates, hold repair on the new tree), final, GDS, recorded sign-off: every check passes, SIGNOFF OPEN on the
       in-phase goal only; own checks: flat core_clk 547.0 ps and 73.7 ps at SS
     - +20.7
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers; deck clean; LVS clean
     - die 241.758 x 383.778 um
     - ``r19_top_sink_window.rst``
   * - FT2
     - final top
     - the final top's ECO on T9 with the final slice's views (wires ahead of the SDC, setup-critical nets held from
       hold repair), final, GDS, recorded sign-off: every check passes, goals fail (no pending row yet)
     - +21.6
     - 0
     - +7.3 (FF)
     - 0
     - 0 router markers; deck clean; LVS clean
     - base outline
     - ``r17_final_top.rst``
   * - FT3
     - final top
     - the same on T10, recorded sign-off: every check passes, SIGNOFF OPEN on the in-phase goal only; own flat
       timing misses hold by 0.5 ps at FF
     - +20.8
     - 0
     - +7.4 (FF)
     - 0
     - 0 router markers; deck clean; LVS clean
     - base outline
     - ``r17_final_top.rst``
   * - FT4
     - final top
     - the final top's ECO on T10 with the slices' early derate at 0.90 for hold repair, recorded sign-off: every
       check passes, SIGNOFF OPEN on the in-phase goal only; own checks all pass (flat hold +4.3 ps at FF)
     - +20.8
     - 0
     - +11.6 (FF)
     - 0
     - 0 router markers; deck clean; LVS clean
     - base outline
     - ``r17_final_top.rst``
   * - FT5
     - final top
     - FT4's flow on T10 with the views of run F4, recorded sign-off: every check passes, SIGNOFF OPEN on the
       in-phase goal only; own checks all pass (flat hold +7.7 ps at FF, flat skew 80.2 ps at SS)
     - +20.8
     - 0
     - +11.7 (FF)
     - 0
     - 0 router markers; deck clean; LVS clean
     - base outline
     - ``r17_final_top.rst``
   * - FT6
     - final top
     - FT5's flow on T11 with the views of run F4 and the hold rule for input port paths, recorded sign-off: every
       check passes, SIGNOFF OPEN on the in-phase goal only; own checks all pass (flat core_clk 546.1 ps and 74.1 ps
       at SS, flat hold +9.7 ps at FF)
     - +18.4
     - 0
     - +9.7 (FF)
     - 0
     - 0 router markers; deck clean; LVS clean
     - base outline
     - ``r19_top_sink_window.rst``
   * - T11r
     - top
     - T11's database, recorded sign-off with the four-lane in-phase rate computed and recorded with no bound (design
       review DR-53): SIGNOFF PASS, 29 groups, the same recorded figures as T11
     - +20.7
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers; deck clean; LVS clean
     - die 241.758 x 383.778 um
     - ``r20_signoff_release.rst``
   * - FT6r
     - final top
     - FT6's database, recorded sign-off as T11r: SIGNOFF PASS, 30 groups, the same recorded figures as FT6
     - +18.4
     - 0
     - +9.7 (FF)
     - 0
     - 0 router markers; deck clean; LVS clean
     - base outline
     - ``r20_signoff_release.rst``
   * - RL
     - all four
     - release runs (``signoff run --release``, not recorded) on S5, T11, F4 and FT6: SIGNOFF PASS on all four (29, 30, 30 and 31 groups)
     - as S5, T11r, F4, FT6r
     - 0
     - as S5, T11r, F4, FT6r
     - 0
     - as their recorded runs
     - as their recorded runs
     - ``r20_signoff_release.rst``
   * - B6
     - block, bench
     - the tiles test with tiles at rows 128 and 129 of a surface 4,096 tiles wide; function groups of all four
       configurations on the new bench: pass
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - no change
     - ``r21_far_tiles.rst``
   * - H1
     - all four
     - hold buffers of S5, F4, T11 and FT6 classed by the path that they fix (``make hold-buffers``), read at FF in both modes, no layout change
     - as S5, F4, T11r, FT6r
     - 0
     - +15.3, +10.2, +7.7, +9.7 (FF, read again)
     - not routed again
     - not run
     - hold buffers 9,204, 9,172, 4,952, 5,225 (671, 669, 464, 484 um2)
     - ``r23_hold_buffers.rst``
   * - B7
     - block, bench
     - latency run with a stall rate and full output queues, two mutant proofs (sby); bench at all four
       configurations and mutants at both slices and both tops: pass
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - no change
     - ``r22_mutant_tests.rst``
   * - RB1
     - all four
     - ``make signoff`` from a clean clone of ``c6ddc82``: both slices of both revisions and the base top to its
       detailed route, every database as release 1.0's; slice sign-offs on a copy SIGNOFF PASS; the rest under way
     - as S5, F4
     - 0
     - as S5, F4
     - 0 (base top, as T8b)
     - 0 (base top route)
     - as release 1.0
     - ``r24_clean_rebuild.rst``
   * - S6, F5, T12, B8
     - both slices, base top, bench
     - slices signed off; base top final database (not trusted from round 3)
     - +25.9, +22.6 (slices)
     - 0
     - +15.3, +10.2 (slices)
     - 0
     - slices pass; top 0 route markers
     - base top 38,706 cells synthesized
     - ``r25_load_rate_shift.rst``
   * - T12
     - base top
     - seven ECO rounds (the seventh buffers two nets over the SDC's transition limit and one clock pin over 60 ps
       at TT that the first sign-off found), recorded sign-off SIGNOFF PASS, own checks pass
     - +8.9
     - 0
     - +6.4 (FF)
     - 0
     - 0 router markers, 0 DRC markers in the drawn windows
     - 38,700 cells synthesized, 73.3% utilization
     - ``r26_tops_signoff.rst``
   * - FT7
     - final top
     - ECO on T12; first sign-off failed routing on one M3 spacing marker that the route left; its net's driver
       moved beside the slice pin and routed again; recorded sign-off SIGNOFF PASS
     - +11.9
     - 0
     - +8.3 (FF)
     - 0
     - 0 router markers, 0 DRC markers in the drawn windows
     - 237 new or resized cells, 54,080 placed
     - ``r26_tops_signoff.rst``
   * - B9
     - bench, both tile configurations
     - first version of the tile engine change: ``load_rate`` misses for two and three slices at drawn latencies
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not synthesized
     - ``r27_tile_engine.rst``
   * - T13, FT8
     - base and final top, tile engine change (first version)
     - netlist edits placed, first detailed route iteration; not finished, databases lost
     - not read
     - not read
     - not read
     - 823 and 836 after global route
     - not read
     - 3,312 cells created, 2,497 and 2,498 removed
     - ``r27_tile_engine.rst``
   * - B10
     - bench, both tile configurations
     - mended engine: 15 of 16 bench runs pass; ``load_rate`` misses one round by 6 cycles
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not synthesized
     - ``r27_tile_engine.rst``
   * - B11
     - bench, coverage and mutants, both tile configurations
     - unpack registers with sources of their own: every bench run passes, ``load_rate`` with seeds 1 to 16 in both
       revisions
     - not run
     - not run
     - not run
     - not routed
     - not run
     - 41,222 cells synthesized outside the slices
     - ``r28_tile_engine_staging.rst``
   * - B12
     - bench, coverage and mutants, both tile configurations
     - held beats enter their unpack registers from the held register: every bench run passes, ``load_rate`` with
       seeds 1 to 16 in both revisions, also at response turnarounds of 4 to 12; a turnaround drawn for each credit
       misses
     - not run
     - not run
     - not run
     - not routed
     - not run
     - 40,874 cells synthesized outside the slices
     - ``r29_tile_engine_held_beats.rst``
   * - RL2
     - both slices
     - ``signoff run --release`` on S6 and F5: SIGNOFF PASS
     - +25.9, +22.6
     - 0
     - +15.3, +10.2
     - 0
     - 0
     - as S6, F5
     - ``r26_tops_signoff.rst``
