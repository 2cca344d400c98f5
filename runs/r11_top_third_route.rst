T4 and T5: top grid, channels and clock tree reworked
=====================================================

Run T3 left four causes behind most of its open items. The M5 straps stopped short of the outermost rail of the
horizontal channel, so that rail was fed from its ends 85 um away (26.4 mV). Sign-off draws each slice's current at
one point, which read 23.4 mV with the M8 and M9 straps every 10 um. Clock nets were cut to length by buffers on the
straight line between their ends, and the legalizer moved those that landed on a slice to one side of it, so one
clock net crossed slice 0. Signal nets detoured in the route stage got no repair, and one of them made both the
worst setup path (257 ps in one stage) and the worst slew (487 ps). Finally the soft blockages of the channels ended
on the slices' edges, not on whole rows, so the row across slice 0's top edge kept four registers.

Grid
----

We measured the grid with our own drop analysis of T3's placed top: the kit's sheet resistances, the cells' power
from T3's workload, each slice's 95.7 mW on its instance and the bump points of the sign-off configuration. It read
3.68% on VDD where sign-off read 3.78%, with the same worst point.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - worst point
   * - T3: halo 1.08 um, M8 and M9 1.6 um every 10 um
     - 3.68%
     - not run
     - channel top rail (25.8 mV)
   * - slice halo 0.9 um above and below
     - 3.34%
     - not run
     - slice 3 (23.4 mV)
   * - and M8 every 5 um
     - 2.37%
     - 1.92%
     - slice 3 (16.6 mV)
   * - and M9 every 5 um, three straps under each pad
     - 2.21%
     - not run
     - slice 3
   * - M8 and M9 1.9 um every 5 um (T4, T5)
     - 2.01%
     - not run
     - slice 3 (14.1 mV)

The 0.9 um halo lets the M5 straps reach the rails at the rows' ends, and pins on the slices' edges still have
0.9 um of free M5 beside them. The feed points under each 16 um pad are now every M9 strap of its rail that the pad
covers, written by ``scripts/bump_sources.py``. Note that the deck reads 1 um of spacing beside M8 and M9 edges
longer than 1 um (M8.S.8, M9.S.8) and the straps keep 0.6 um; T3 had the same class with 0.4 um, which a stock block
also has.

Clock tree
----------

The first tree (T4) checked clock nets across a slice before legalization and found none. After it the lane 0 entry
2 gate was fed around slice 0 through two detour buffers, 350 ps after the median gate, and hold after repair was
-236.6 ps at SS and -164.2 ps at FF. That run was stopped in detailed routing. The detour check now runs on a legal
placement, and the new legs are cut and checked again until no net crosses (``legalize_and_detour``).

.. list-table::
   :header-rows: 1

   * - Tree on T4's placement (ps, placement parasitics)
     - setup WNS at SS
     - hold WNS SS / FF
     - hold buffers
   * - T3 (T2's tree stage)
     - -115.5
     - -106.6 / -78.0
     - 14,783
   * - T4: detours before legalization
     - -127.1
     - -236.6 / -164.2
     - 15,739
   * - late gates fed from the nearest ungated net
     - -113.5
     - -121.2 / -82.9
     - 12,714
   * - T5: and HB delay cells for hold repair
     - -113.5
     - -58.7 / -52.6
     - 10,181

After the trial with the nearer feeds, hold repair left 1,812 endpoints short at FF, 609 of them between the lane
buffer entries and 229 in the tile engine's pack registers, nearly all scan paths. The platform bars the HB delay
cells with every other ``*xp*`` cell, and freed for hold repair alone they mended most of them with fewer cells.

The setup miss at the tree stage is the scan output ``scan_out[5]`` of slice 1 (-113.5 ps): 696 ps inside the slice
from its clock pin and 320 ps of wire to the west edge, against 45% of the period outside. The slice's own port
budget also gives 45% outside, so a feed-through from a slice register to a top port has less than 10% of the period
for the top's wire.

Run T5
------

Global route of T5 ended with 250 overflows (T3 297, T4 431) and, on its parasitics, setup -144.0 ps at SS on the
flow mode's scan enable and scan output paths, and hold -38.4 ps at SS and -62.6 ps at FF.

The first detailed route of T5 kept 8 markers from the twentieth pass on, and from the fortieth pass a pass took up
to 17 minutes, so it was stopped at the forty-fifth. The route was made again with the pass count capped at 21
(``TOP_DROUTE_END_ITER=20``), which left 9 spacing markers at slice 3's north-east corner, where the horizontal
channel meets the east band. The final database, GDS and a full sign-off (recorded) followed on that route.

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T5
   * - setup WNS at SS (ps)
     - -176.6 (159 endpoints)
     - -125.6 (329 endpoints)
   * - output setup at SS (ps)
     - -61.7
     - -99.6 (``scan_out[5]``)
   * - hold WNS SS / TT / FF (ps)
     - -212.2 / -190.9 / -179.1
     - -81.6 / -83.9 / -86.1
   * - hold endpoints missing at FF
     - 2,832
     - 845
   * - slew pins over 200 ps at SS
     - 420 (worst 487 ps)
     - 199 (worst 674 ps)
   * - clock slew at TT (ps)
     - 76.4 on 13 pins
     - 69.9 on 8 pins
   * - port skew at SS (ps)
     - 190.2
     - 83.8
   * - IR drop VDD / VSS
     - 3.78% / 3.20%
     - 2.00% / 1.34% (met)
   * - router markers, LVS, DRC
     - 0, clean, clean
     - 9, clean, 2 markers (M4.S.1)
   * - channels (check-channels)
     - four registers in the vertical channel
     - only buffers and inverters (pass)

Sign-off of T5::

    OPEN  slack        28 of 36 items passed
            fail setup/func/SS: -0.12564 ns (at least 0), u_distributor.send_entry[3]$_DFF_P_/QN to
            u_distributor.slice_quad_data[566]$_DFF_P_/D; 329 of 26903 endpoints miss
            fail hold/func/FF: -0.086103 ns (at least 0), u_tile_engine.l2_req_data[201]$_DFF_P_/QN to
            u_tile_engine.g_pack[1].value[135]$_DFF_P_/SI; 845 of 26891 endpoints miss
    OPEN  clocks       12 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.083763 ns (at most 0.0588), ...g_entry[2].value[33]$_DFF_P_/CLK
    PASS  lvs          7 of 7 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row mulberry_ez:ir:drop/*: remove the row

The IR check failed only on its pending row: both drops are within 2.25% (VDD 2.00%, 14.0 mV; VSS 1.34%, in
``ir/VDD.log`` and ``ir/VSS.log``), and the row was removed afterwards.

The recorded verdict::

    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (195.78, 184.70) in mulberry_ez,
            (195.78, 184.69) in mulberry_ez; stock blocks have none
    SIGNOFF FAIL mulberry_ez (not signed off): 22 passed; failed: routing, ir, drc; open: slack, clocks,
    electrical, goals

The two DRC markers lie on two of the router's markers. Power at TT from the workload is 404.6 mW (T3 403.8 mW).

The worst setup path now runs from ``send_entry[3]`` through five fanout buffers of one to three times drive (about
400 ps at SS) to the south slices' registers. At the tree stage these paths met; routed, they lost about 150 ps. The
worst hold endpoint is the register of ``u_tile_engine.g_pack[1]`` that stands 35 um from its clock branch, as in T3.

Not checked or not closed
-------------------------

- The 9 router markers need an ECO stage on the routed database that routes their nets again.
- Setup and slew need repair on the extracted wires; the ECO stage of T2 did that but is out of the chain.
- The own checks ran on T5 only for the channels. Flat timing, the flat clock tree and scan shift of the block
  were not run on T5, and their last figures are T3's.
- T5's stages ran on eight threads, except the clock tree stage, which ran on eight threads pinned to seven cores.
