FT2 to FT5: the final top on a closed base top
==============================================

The final top is an ECO on the base top's final database (``make final-top-eco final-top-final final-top-gds``,
``eco/final/top_eco.tcl``, in ``build/flow/final/top``): the final slice's LEF equals the base slice's, so the outline,
pins, macros and routes stay valid, and the final slice's views (run F3) time it again. Its session now reads the
base top's extracted wires ahead of the SDC, holds nets on paths with less than 60 ps of setup slack from hold repair,
gives the core_clk inputs 10 ps more hold requirement and routes to zero markers without a pass cap, as the base
top's fourth round does (commit ``bf1a83c``, ``runs/r16_top_eco_rounds.rst``).

FT2 (on run T9)
---------------

On T9's final database and SPEF, on five threads:

- Before repair: setup +19.1 ps at SS, hold -13.9 ps at FF (1,860 ps in all): the final slice's outputs come earlier
  at FF than the base slice's.
- Slew: 45 nets, 44 buffers and 14 cells resized. Setup: no violation. 520 nets held from hold repair.
- Hold: 565 endpoints, 310 buffers. 368 new or resized cells, 610 nets routed again, in six passes (1,648, 92, 73,
  1, 1, 0 markers), 44 minutes, peak 25.0 GB.
- The macro-place check: all 6 macros at their base place and orientation.

``signoff run signoff/mulberry_ez_final.toml --record --out build/signoff/mulberry_ez_final`` gave 29 groups passed
and failed goals alone, on the in-phase rate (14.8 against 16), which had no pending row for the final configuration;
the row is in ``signoff/pending`` now.

.. list-table::
   :header-rows: 1

   * - Item
     - FT2
   * - setup at SS / hold at FF
     - +21.6 ps / +7.3 ps
   * - port register skew at SS
     - 40.4 ps (58.8 allowed)
   * - clock slew at TT
     - 55.1 ps
   * - top registers' mean clock arrival at SS
     - 489.5 ps
   * - IR drop (VDD)
     - 2.013%
   * - power at TT from the workload
     - 407.9 mW
   * - DRC, LVS, router markers
     - clean, clean, 0

FT2 holds T9's four tie cells in the vertical channel, so its own channel check would fail as T9's does; it was not
run. FT3 is the final top on run T10, whose fifth round moved them out.

FT3 (on run T10)
----------------

The same flow on T10's final database and SPEF, on seven threads: before repair setup +19.1 ps at SS and hold
-13.9 ps at FF (1,860 ps in all); slew on 45 nets (44 buffers, 14 cells resized); no setup violation; 520 nets held
from hold repair; 565 hold endpoints repaired with 310 buffers; 372 new or resized cells and 616 nets routed again in
four passes (1,658, 110, 68, 0 markers), 30 minutes, peak 26.3 GB. The final stage's report (flow mode) reads setup
+6.7 ps at SS and hold +7.4 ps at FF. All 6 macros stand at their base place and orientation.

``signoff run signoff/mulberry_ez_final.toml --record --out build/signoff/mulberry_ez_final`` (seven cores, 44 minutes)
gave 29 groups passed and goals open on the in-phase rate, now under its pending row::

    SIGNOFF OPEN mulberry_ez_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt,
    faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - FT3
   * - setup at SS
     - +20.8 ps, ``g_lane[3].candidate_valid[0]`` into ``send_entry[11]``
   * - hold at FF
     - +7.4 ps, ``u_slice_3/tile_req_id_addr[23]`` into ``u_tile_engine.g_request[3].id_value[23]``
   * - slew at SS
     - 0 pins over 200 ps, worst 183.4 ps
   * - port register skew at SS / clock slew at TT
     - 40.6 ps / 55.1 ps
   * - top registers' mean clock arrival at SS
     - 489.4 ps
   * - IR drop, VDD / VSS
     - 2.013% / 1.351%
   * - power at TT from the workload
     - 407.9 mW
   * - DRC, LVS, router markers
     - clean, clean, 0
   * - frozen outline, ports, pins and pin order; macro places
     - pass; all 6 macros at their base places
   * - hold buffers (instances named ``hold*``)
     - 5,023

Its figures replace FT2's in ``runs/signoff.csv``.

Own checks of FT3
-----------------

``make final-checks`` on the recorded run's netlist and SPEF and the final slice's (run F3): reset X on the patched
RTL, slice scan shift (4 chains of 1,240), block scan shift (20 chains, all 32,899 scan flops, longest 4,089), the flat
clock tree, SLVT share (5.1% of 200,725 cells) and channels pass. Flat timing passes in shift at every corner and in
func at SS and TT, and fails in func at FF by 0.5 ps on one path across slice 3's boundary::

    u_slice_3/u_tile_port.tile_req_id_addr[23]/CLK   269.4 ps   (slice 3's leaf clkbuf_leaf_69)
    u_tile_engine.g_request[3].id_value[23]/D        331.7 ps   clock pin at 330.5 ps, hold 8 ps uncertainty
    slack -0.5 ps (VIOLATED)

The top alone, timed through the final slice's fast view, reads the same path at +7.4 ps (sign-off's worst hold at
FF), so flat timing is 7.9 ps shorter than the view. The ECO meant to take the slices' arcs 5% early for hold repair,
but it set them to 0.95, which is the SDC's own early derate on every cell, so only the 10 ps margin stood against
the view's 7.9 ps. Run FT4 mends this (design review DR-48).

.. list-table::
   :header-rows: 1

   * - Flat block, ``core_clk`` (clock tree check)
     - SS
     - TT
     - FF
   * - insertion, ps
     - 480.4 to 569.8
     - 361.0 to 443.6
     - 293.7 to 373.1
   * - skew, ps
     - 89.4
     - 82.6
     - 79.5

``ring_clk`` reads 236.8 to 266.2 ps with 29.5 ps of skew at SS, as in the base.

FT4 (on run T10, slices' early derate 0.90)
-------------------------------------------

The same flow on T10's final database (commit ``84da857``), with the slices' early derate at 0.90 during hold repair
and back at the SDC's 0.95 after it. On run FT3's database this derate puts 18 endpoints under the 10 ps margin, the
worst at -2.9 ps (``tile_req_id_addr[23]`` of slice 3, +7.4 ps without it). From T10 on seven threads: the same slew
repair (45 nets) and 520 held nets as FT3, then 611 hold endpoints (worst -23.3 ps) repaired with 520 buffers to
+10.0 ps, 582 new or resized cells and 855 nets routed again in five passes (1,717, 107, 97, 7, 0 markers), 46 minutes,
peak 25.6 GB. The final stage's report (flow mode) reads setup +6.7 ps at SS and hold +11.6 ps at FF.

``make CPUS=0-13 final-top-signoff`` (27 minutes) gave 29 groups passed and goals open on the in-phase rate::

    SIGNOFF OPEN mulberry_ez_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt,
    faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - FT3
     - FT4
   * - setup at SS
     - +20.8 ps
     - +20.8 ps, the same path
   * - hold at FF
     - +7.4 ps, slice 3 into the tile engine
     - +11.6 ps, ``u_tile_engine.g_pack[2].value[215]`` into ``l2_req_data[215]``
   * - slew at SS, worst pin
     - 183.4 ps
     - 183.4 ps
   * - port register skew at SS / clock slew at TT
     - 40.6 ps / 55.1 ps
     - 40.6 ps / 55.1 ps
   * - IR drop, VDD / VSS
     - 2.013% / 1.351%
     - 2.013% / 1.351%
   * - power at TT from the workload
     - 407.9 mW
     - 407.9 mW
   * - DRC, LVS, router markers
     - clean, clean, 0
     - clean, clean, 0
   * - frozen outline, ports, pins and pin order; macro places
     - pass
     - pass
   * - hold buffers (instances named ``hold*``)
     - 5,023
     - 5,233

Its figures replace FT3's in ``runs/signoff.csv``.

``make -k CPUS=0-13 final-checks`` on FT4's recorded netlist and SPEF and the final slice's passes all seven checks:
reset X, slice scan shift (4 chains of 1,240), block scan shift (20 chains, all 32,899 scan flops, longest 4,089), the
flat clock tree, flat timing, SLVT share (5.0% of 200,935 cells) and channels (1,704 buffers and inverters, no other
cell).

.. list-table::
   :header-rows: 1

   * - Flat timing, worst slack, ps
     - SS
     - TT
     - FF
   * - func setup / hold
     - +20.8 / +6.9
     - +187.3 / +13.7
     - +256.3 / +4.3
   * - shift setup / hold
     - +617.8 / +21.4
     - +755.8 / +9.9
     - +832.0 / +3.3

The flat clock tree reads within 0.1 ps of FT3's: ``core_clk`` 480.4 to 569.8 ps with 89.5 ps of skew at SS
(443.6 and 82.6 ps at TT, 373.1 and 79.4 ps at FF) over 32,205 sinks, ``ring_clk`` 236.8 to 266.2 ps with 29.5 ps at
SS. The hand-off views of the final top are FT4's (``make handoff-final-top``, excerpts in ``runs/handoff``).

The release run on FT4 (``signoff run signoff/mulberry_ez_final.toml --release``, not recorded) passes 30 groups and
fails on the in-phase goal alone, as on FT3::

    SIGNOFF FAIL mulberry_ez_final (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

FT5 (on run T10, with the final slice of run F4)
------------------------------------------------

Run F4 moved the final slice's clock tree later at its root, so that its insertion lies within 3 ps of the base
slice's at every corner (``runs/r13_final_slice.rst``), and ``make`` built the final top again on F4's views with
FT4's flow unchanged (``make CPUS=8-14 NUM_CORES=7 final-top-eco``, then ``final-top-gds`` and ``make CPUS=0-13
final-top-signoff``). Before repair, at FF hold was -9.1 ps (TNS -604.1 ps) against FT4's -13.9 ps (TNS -1,860.0
ps); setup at SS was +19.1 ps in both. With the slices' early derate at 0.90, 598 endpoints were under the 10 ps
margin, worst -18.8 ps (FT4: 611, -23.3 ps), and 413 hold buffers (FT4: 520) brought them to +10.1 ps. 474 new or
resized cells and 737 nets were routed again in five passes (1,725, 115, 81, 2, 0 markers), 36 minutes of detailed
routing, peak 25.6 GB. The final stage's report (flow mode) reads setup +6.7 ps at SS and hold +11.7 ps at FF.

The recorded sign-off passes 29 groups and leaves the in-phase goal open, as on FT4::

    SIGNOFF OPEN mulberry_ez_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt,
    faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - FT4
     - FT5
   * - setup at SS
     - +20.8 ps
     - +20.8 ps, ``u_distributor.g_lane[3].u_buffer.candidate_valid[0]`` to ``u_distributor.send_entry[11]``
   * - hold at FF
     - +11.6 ps
     - +11.7 ps, ``u_tile_engine.g_pack[2].value[215]`` into ``l2_req_data[215]``
   * - slew at SS, worst pin
     - 183.4 ps
     - 183.4 ps
   * - port register skew at SS / clock slew at TT
     - 40.6 ps / 55.1 ps
     - 40.6 ps / 55.1 ps
   * - IR drop, VDD / VSS
     - 2.013% / 1.351%
     - 2.013% / 1.351%
   * - power at TT from the workload
     - 407.9 mW
     - 407.9 mW
   * - DRC, LVS, router markers
     - clean, clean, 0
     - clean, clean, 0
   * - frozen outline, ports, pins and pin order; macro places
     - pass
     - pass
   * - hold buffers (instances named ``hold*``)
     - 5,233
     - 5,126

Its figures replace FT4's in ``runs/signoff.csv``.

``make -k CPUS=0-13 final-checks`` on FT5's recorded netlist and SPEF and F4's passes all seven checks: reset X,
slice scan shift (4 chains of 1,240), block scan shift (20 chains, all 32,899 scan flops, longest 4,089), the flat
clock tree, flat timing, SLVT share (5.1% of 200,832 cells) and channels (1,704 buffers and inverters, no other
cell).

.. list-table::
   :header-rows: 1

   * - Flat timing, worst slack, ps
     - SS
     - TT
     - FF
   * - func setup / hold
     - +20.8 / +18.0
     - +176.8 / +15.2
     - +252.5 / +7.7
   * - shift setup / hold
     - +603.7 / +34.2
     - +748.0 / +18.3
     - +827.3 / +7.9

Flat hold at FF gains 3.4 ps in func and 4.6 ps in shift over FT4, since the slices' sinks again lie where the
top's tree was matched to them. The flat clock tree of ``core_clk`` reads 489.6 to 569.8 ps with 80.2 ps of skew at
SS (FT4: 480.4 to 569.8 ps, 89.5 ps), 369.2 to 443.6 ps and 74.4 ps at TT, 296.0 to 373.1 ps and 77.2 ps at FF, over
32,205 sinks. Its earliest sink is now the top's own (``u_ring_bridge.u_from_core.g_entry[0].value[34]``), no longer
a slice register, and its latest is ``u_distributor.send_entry[107]`` at SS. ``ring_clk`` is unchanged.

The hand-off views of the final revision are F4's and FT5's (``make handoff-final-slice handoff-final-top``, excerpts
in ``runs/handoff``).

The release run on FT5 (``signoff run signoff/mulberry_ez_final.toml --release``, not recorded) passes 30 groups and
fails on the in-phase goal alone, as on FT3 and FT4::

    SIGNOFF FAIL mulberry_ez_final (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The final slice's release run on F4 passes::

    SIGNOFF PASS mulberry_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
