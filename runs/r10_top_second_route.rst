T2 and T3: top routed without nets across a slice
=================================================

Run T1 left three faults that all came from one cause, nets whose ends sit on either side of a slice within its
height. Placement and timing repair space buffers along the straight line between a net's ends, and the legalizer
moves a buffer that lands on a slice to one side of it. T1 cut such nets back to their two ends before the global
route, which left them unbuffered (setup -320.8 ps at SS, 595 slew misses), and one of them (``net19483``) was routed
across slice 3 on M6 (LVS short, 18 shorts). T1's flat clock figures were also wrong in part: the project's clock
tree check had walked from a clock net into data logic and through a clock gate's enable into ring clock registers.

Changes
-------

- Every net whose driver and a sink lie on opposite sides of a slice gets a buffer at the corner of its detour, in
  the channel or band above or below the slice (``flow/scripts/detour.tcl``). The clock tree stage does this before
  and after timing repair, and the route stage once more. On T1's clock tree database it found 109 such nets, and
  none after one round.
- The horizontal channel is 44 rows (11.88 um) and the north band takes the difference, so the die is unchanged.
  The staging SRAMs are one row apart.
- Clock tree: every clock net is cut to 60 um, nets over 75 ps of slew are split into groups of four, leaf buffers
  15 ps or more before the mean get a delay buffer (six rounds), and clock gates or leaves 30 ps or more after it
  move up one level. Each was judged on T1's placed database with one corner loaded at a time.
- M7 straps every 5.4 um instead of 10.8 um.
- An ECO stage on the extracted route (``make top-eco``) and the clock tree check's walk limited to buffers,
  inverters and clock gates.

Clock tree trials on T1's placed database, placement parasitics, core_clk registers of the top (ps, with the
port's driving cell):

.. list-table::
   :header-rows: 1

   * - Tree
     - SS, min to max
     - FF, min to max
     - clock pins over 60 ps slew at SS
   * - T1's settings
     - 464.5 to 590.2
     - 297.3 to 383.5
     - 719
   * - smaller clusters, buffers every 80 um
     - 444.6 to 598.8
     - 273.5 to 398.5
     - 706
   * - split and early leaves delayed
     - 520.2 to 590.2
     - 320.2 to 383.5
     - 260
   * - nets cut to 60 um, split, early leaves delayed
     - 582.4 to 673.6
     - 353.8 to 417.6
     - 150

Run T2
------

On the placed top the clock tree stage put 95% of the core_clk registers between 538.4 and 579.4 ps at SS, with one
register of ``u_tile_engine.g_pack[1]`` at 688.0 ps, placed far from its clock gate. Hold repair still added 14,783
buffers, nearly all on scan paths between registers of different branches. After repair, setup was -115.5 ps at SS
(T1 -189.0) and hold -106.6 ps at SS and -78.0 ps at FF.

The global route ended with 297 overflows, all local congestion in the north band and at the east end of the
horizontal channel, and none over a slice. The detailed route ended with no violation after 49 minutes on eight
threads (T1: 21 markers after 59 passes).

On the extracted route, setup was -176.6 ps at SS, hold -212.2 ps at SS and -179.1 ps at FF, and 452 nets missed
slew. The ECO stage then failed in two ways:

- Hold repair wanted about 16,000 buffers, and their incremental route stood at 83,577, 26,773, 20,716 and 17,453
  markers after four passes. It was stopped.
- Without hold repair, the ECO buffered 440 slew nets, repaired setup to -93.8 ps in its estimate and gave four
  clock nets that crossed a slice a corner buffer. Its route ended with 12 markers after 40 passes (80 minutes on 14
  threads). The new clock nets had no parasitics during repair, and one of them, routed through the junction of the
  channels, took 248 ps at FF::

      34.15  283.77 ^ detour_eco_clock_3/Y (BUFx12_ASAP7_75t_L)
     247.75  531.53 ^ wire20234/Y (BUFx4f_ASAP7_75t_SL)

T2's sign-off, on the ECO's database::

    FAIL  drc          3 of 4 items passed
            fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (195.73, 184.68) in mulberry_ez ... stock blocks have none
    OPEN  slack        27 of 36 items passed
            fail setup/func/SS: -0.41583 ns ... g_lane[0].u_buffer.g_entry[7].value[101]$_DFF_P_/QN to slice_quad_data[423]$_DFF_P_/D
            fail hold/func/SS: -0.37506 ns ... slice_quad_data[55]$_DFF_P_/QN to g_lane[0].u_buffer.g_entry[7].value[128]$_DFF_P_/SI
    OPEN  lvs          6 of 7 items passed
            fail shorts: 4 shorts: VDD to net15660, VSS to net35513 to slice_quad_data[559], ...
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.959 % (at most 2.25), 27.7 mV at wire20077 (51.678, 194.13)
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL mulberry_ez (not signed off): 21 passed; failed: drc; open: routing, ir, lvs, slack, clocks,
    electrical, goals

The ECO was taken out of the chain, and the final database is made from the clean route again (run T3).

Run T3
------

T3 is T2's clean route without the ECO: the final stage fills and extracts ``route.odb``, and the GDS and the full
sign-off follow (``make top-signoff``, recorded). Setup at TT and FF is met, and setup at SS misses on the
distributor's paths to the south slices' ``slice_quad_data`` registers::

    OPEN  slack        28 of 36 items passed
            fail setup/func/SS: -0.17655 ns (at least 0), u_distributor.send_entry[7]$_DFF_P_/QN to
            u_distributor.slice_quad_data[412]$_DFF_P_/D; 159 of 26903 endpoints miss, by 4.728 ns in all
            fail hold/func/FF: -0.17912 ns (at least 0), u_distributor.slice_quad_data[55]$_DFF_P_/QN to
            u_distributor.g_lane[0].u_buffer.g_entry[7].value[128]$_DFF_P_/SI; 2832 of 26891 endpoints miss
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.19016 ns (at most 0.0588), ...g_entry[7].value[3]$_DFF_P_/CLK at 0.7537, mean 0.5636
            fail slew/func/TT: 76.373 ps (at most 60), ...g_entry[4].value[159]$_DFF_P_/CLK; 13 of 12693 pins over
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7774 % (at most 2.25), 26.4 mV at wire20077 (51.678, 194.13)
    FAIL  lvs          7 of 8 items passed
            fail pending/shorts: nothing fails under the pending row mulberry_ez:lvs:shorts: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row mulberry_ez:routing:*: remove the row
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL mulberry_ez (not signed off): 22 passed; failed: routing, lvs; open: ir, slack, clocks,
    electrical, goals

The worst hold endpoints and the late port registers are the lane 0 entry 7 registers. Their clock branch runs
through the net from ``wire20235`` in the west band to ``wire20234`` in the vertical channel, which crosses slice 0
and took 135 ps at FF on the extracted route. The tree stage buffered signal nets across a slice, but not clock
nets.

LVS and routing have no miss left, and their pending rows were removed. The two checks were run again on the same layout
(``signoff run signoff/mulberry_ez.toml --only lvs,routing``, in a folder of its own)::

    PASS  lvs          7 of 7 items passed, 360 s
    PASS  routing      6 of 6 items passed, 518 s

The full sign-off was not repeated, so the recorded verdict of T3 stays FAIL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2 (with ECO)
     - T3
   * - setup WNS at SS (ps)
     - -320.8
     - -415.8
     - -176.6
   * - hold WNS at SS (ps)
     - -136.5
     - -375.1
     - -212.2
   * - slew pins over 200 ps at SS
     - 595
     - 149
     - 420
   * - clock slew at TT (ps)
     - 140.9 on 184 pins
     - 66.4 on 15 pins
     - 76.4 on 13 pins
   * - port skew at SS (ps)
     - 82.3
     - 348.9
     - 190.2
   * - router markers, LVS shorts
     - 21, 1
     - 12, 4
     - 0, 0
   * - IR drop, VDD
     - 3.65%
     - 3.96%
     - 3.78%
   * - power at TT (mW)
     - 402.6
     - 403.9
     - 403.8

Not checked or not closed
-------------------------

- The IR drop rose with the denser M7. Its worst point moved from the middle of slice 3 to a buffer in the
  horizontal channel, so the straps over the channels and their vias to M8 are the next thing to read.
- Clock nets across a slice must get their corner buffer in the clock tree stage, before the tree is levelled, not
  in an ECO.
- Hold needs a tree whose branches have the same cells and wire at every corner. Delay buffers at the root of the
  free registers' tree against wire on the gated branches still drift apart between corners.
- The project's own checks ran on T3 only: scan shift through all 20 chains and the SLVT share pass, and flat timing,
  clock tree and channels fail with their figures in `signoff/pending`. Those on T2 were
  not completed.
- The ECO stages and T3's final stage ran on 14 threads and the other stages on eight, so a rebuild at the default
  thread count can differ.
