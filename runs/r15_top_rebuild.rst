T8a and T8b: the top rebuilt from the committed files
====================================================

The build directory of runs S5, T7 and F1 was lost with its machine, and every database was rebuilt by ``make`` from
the committed files on a new machine. The slice came back as S5 exactly (``r12_slice_clock_spread.rst``) and the final
slice as F3 (``r13_final_slice.rst``). The top was rebuilt twice: T8a with the flow of commit ``c4d6aca`` (T7's flow,
the two-corner detour and the second ECO round), in ``build/flow/top``, and T8b with the reset registers kept apart,
the tree stage's fixes below and the second round's buffer rule (commit ``7e1a5a7``), in ``build/flow_t8b/top`` with
the same slice, moved to ``build/flow/top`` for its sign-off. Every stage ran on eight threads.

Slice crossings
---------------

T8a's first global route ended with 171 overflows (GRT-0116), all horizontal, at capacity 0 across slice 0::

    violation type: Horizontal congestion
        srcs: net:net23853
        comment: capacity:0 usage:1 overflow:1
        bbox = (88.9200, 322.6200) - (89.4900, 323.1900) on Layer -

The net from ``wire23846`` in the vertical channel to ``wire19222`` in the west band crossed slice 0. The detour
buffer sat at the corner above the slice, but its leg to the west band still had two L-shaped paths, one of them over
the slice, and slew repair put its buffers along that one. Each of the four rounds made the same crossing again with
new names. The detour now puts a buffer at both corners, so every leg runs straight along a channel or band. On the
same tree stage database the crossing was gone after one round, and T8a's global route ended without overflow.

Output ports and the reset registers (T8a)
------------------------------------------

T8a routed to 0 markers in eight passes (20,897, 3,658, 2,668, 120, 19, 4, 4, 0) in 50 minutes, with a peak of
20.3 GB. Its setup repair stopped on ten output ports at every stage, the worst ``l2_req_valid``:

.. list-table::
   :header-rows: 1

   * - Stage (flow mode, SS)
     - Setup WNS (ps)
     - Worst endpoint
   * - global route, after repair
     - -21.7
     - ``l2_req_valid``
   * - ECO round 1, before / after
     - -33.0 / -33.0
     - ``l2_req_valid``
   * - ECO round 2, before / after sizing
     - -56.1 / -14.6
     - ``l2_req_valid``

Every such path starts at ``reset_west``. The RTL registers the reset once per band, so that the port gating stays
local, and once per slice, but synthesis merged the four band copies into ``reset_west`` and the four slice registers
into ``slice_rst_n[0]``. The register stands in the west band, and its path to the L2 ports on the east edge crosses
both slices of the south row, each by a two-corner detour::

    reset_west$_DFF_P_/CLK                      542.5
    reset_west$_DFF_P_/QN                       612.6
    detour_cts_0_73/Y, detour_cts_0_73_far/Y    677.5, 744.3
    detour_cts_0_74/Y, detour_cts_0_74_far/Y    823.8, 868.5
    output1270/Y                               1012.7
    l2_req_valid                               1013.2   required 991.6, slack -21.7

A Yosys step ahead of synthesis (``flow/top/synth_keep.tcl``) now splits these registers to bits and keeps them, and
T8b's netlist holds ``reset_north``, ``reset_south``, ``reset_east``, ``reset_west`` and ``slice_rst_n[0]`` to
``[3]``.

Second ECO round (T8a)
----------------------

The second round (``make top-eco2``) read the first round's route extracted again. It found 100 slew violations (108
buffers), took setup from 391 endpoints to the 10 output ports by sizing and Vt swaps (96 cells, 31 of them swaps that
keep their place and wires), and repaired 125 hold endpoints at FF to +15.0 ps with 94 buffers, with the slices' arcs
taken 5% early. It routed 488 nets again, and the final extraction gives:

.. list-table::
   :header-rows: 1

   * - Flow mode
     - ECO round 1, before
     - ECO round 2, before
     - final
   * - setup WNS at SS (ps)
     - -33.0
     - -56.1
     - -40.3 (13 endpoints)
   * - hold WNS at FF (ps)
     - -19.2
     - -5.6
     - +11.4

The final's worst paths run from ``u_distributor.credit_ok[3]`` into the ``send_entry`` copies. Two BUFx2 repeaters
that the round's slew repair put on that path, timed without wire, take 35.3 and 53.6 ps on their routed wires with
63 ps of slew at the second. The round now keeps BUFx2 and BUFx3 out of every repair but hold (commit ``7e1a5a7``,
after T8a). The same path is launched late, at 522.8 ps, through a split and a delay stage of the first round
(``eco_clock_split_4_2``, ``eco_clock_delay_7``), as T7's worst path was.

``signoff run signoff/mulberry_ez.toml --out build/signoff/t8a`` (not recorded) passes 26 groups, among them DRC,
LVS, routing, clocks, IR, equivalence, crossings, bench, coverage and mutants, and leaves three open::

    slack   setup/func/SS -0.04027 ns, u_distributor.credit_ok[3]$_SDFF_PP1_/QN to u_distributor.send_entry[38]$_DFF_P_/D;
            11 of 27804 endpoints miss
    slack   output_setup/func/SS -0.009783 ns, reset_west$_DFF_P_/QN to l2_req_valid; 2 of 612 endpoints miss
    slew    3 pins over at SS; worst u_slice_1/slice_index[1] 0.2924 ns, place16161/A 0.2127 ns
    SIGNOFF FAIL mulberry_ez (not signed off): 26 passed; failed: record; open: slack, electrical, goals

Hold is met at every corner (+8.6 ps at FF). The record group fails because an unrecorded run's figures differ from
T7's rows in ``runs/signoff.csv``. ``slice_index[1]`` of slice 1 is a constant that the floorplan's repeater
``east_slice_repeater_1`` (BUFx4) carries across the vertical channel, and no repair acts on it.

Tree stage (T8b)
----------------

With the reset registers apart, the placement moved, and the tree stage went wrong in two ways that T6 to T8a had
hidden:

- The slice clock pins were levelled to their latest pin only. T8a's pins had ended at 248 to 260 ps, but T8b's came
  out at 200 to 209 ps, which set the top's target to 455 ps, below what the regions' trees reach. The region and
  gate rounds then spread the top's registers from 441 to 945 ps. The pins are now levelled to at least 250 ps.
- Each tap aimed the mean of its registers with a fixed 21 ps a stage. A chained stage takes about 23.5 ps, so the
  west bands' taps, 13 and 14 stages deep, stayed 37 to 46 ps late in every round, and the gate group of the west
  band's north half, whose mean was pulled down by a few early registers, kept 14 stages that left its other gates
  120 ps late. A late gate moved to its tap's input skipped the levels below the tap as well, and lane 3's entry 4
  came 95 ps early. Each tap now aims the median, takes the last round's miss off its next aim and stops within half
  a stage, a late gate gets stages for what it gains beyond its lateness, and the register taps are levelled once
  more after the gates.

Tree stage of T8b, SS with derates, placement parasitics (``make`` prints these lines in ``logs/cts.log``):

.. list-table::
   :header-rows: 1

   * - Point
     - T8b first tree stage
     - T8b
   * - slice clock pins (ps)
     - 200.4 to 209.1
     - 246.8 to 256.0
   * - target (pins' mean plus the slices' mean insertion)
     - 455.2
     - 501.8
   * - top core_clk registers and SRAMs (12,269 sinks)
     - 441.1 to 944.8
     - 479.8 to 568.9

Sink histogram of T8b at the tree stage (10 ps bins from 470 ps): 1, 998, 3717, 4483, 1844, 819, 392, 1, 0, 14.

Route and ECO rounds (T8b)
--------------------------

T8b's global route ended without overflow, with setup at -11.0 ps in the flow's mode after its repair (input
``quad_valid[0]`` into a lane buffer's clock gate) and no output port among the misses. The detailed route reached 0
markers in nine passes (20,655, 3,699, 2,523, 114, 7, 3, 1, 1, 0) in 50 minutes, peak 20.7 GB.

.. list-table::
   :header-rows: 1

   * - Flow mode
     - route, extracted
     - ECO round 2, before
   * - setup WNS at SS (ps)
     - +0.8
     - -34.3
   * - hold WNS at FF (ps)
     - -13.2
     - -3.3

The first round delayed 76 early clock leaves, split 7 clock nets, put in 904 hold buffers and routed 2,061 nets
again. It took setup from +0.8 to -34.3 ps: the worst path, ``u_distributor.credit_ok[1]`` into the ``send_entry``
copies, is launched at 538.0 ps through ``eco_clock_split_0_1`` and ``eco_clock_delay_6``, a leaf that the round
delayed. T7's and T8a's worst paths were launched the same way. The second round found 128 slew violations (154
buffers, none of them BUFx2 or BUFx3), took setup from 94 endpoints to +9.6 ps on its estimate by sizing and Vt
swaps (57 cells, 28 swaps), and repaired 51 hold endpoints with 22 buffers.

The second round routed 453 nets again (4,297, 155, 57, 1, 1 and 0 markers). The final extraction reads -74.9 ps
at SS in the flow's mode and hold +13.2 ps at FF. ``signoff run signoff/mulberry_ez.toml --only
slack,electrical,clocks --out build/signoff/t8b_timing`` (not recorded) on T8b's final database gives::

    OPEN  slack   setup/func/SS: -0.050795 ns, quad_valid[3] to
                  u_distributor.g_lane[3].u_buffer.g_entry[6].u_gate.u_icg/ENA; 12 of 27825 endpoints miss,
                  by 0.2334 ns in all
    OPEN  electrical  slew/func/SS: 5 pins over; worst u_slice_1/slice_index[0] 0.2414 ns,
                  u_distributor.send_entry[77]$_DFF_P_/D 0.2149 ns (1 pin at TT and at FF)

Every other slack item passes, among them output setup at every corner (the reset registers' fix) and hold at every
corner and mode. The five worst setup endpoints are clock gate enables of lane 3's buffer entries, fed from the
input ``quad_valid[3]``, whose budget leaves the input at 1,077.7 ps. Two hold buffers of the first ECO round, BUFx2
of 66.5 and 46.3 ps (``hold24751``, ``hold24777``), sit on the shared part of that path ahead of the gates' enables,
and the gate's clock pin sees the capturing edge at 1,527.9 ps with 68.5 ps of setup time.

The recorded run on the same database, ``signoff run signoff/mulberry_ez.toml --record --out
build/signoff/mulberry_ez``, then gave::

    FAIL  clocks  port_skew/func/SS/core_clk: 0.077625 ns (at most 0.0588),
                  u_distributor.g_lane[0].u_buffer.g_entry[2].value[131]$_DFF_P_/CLK at 0.5684, mean 0.4908
                  slew/func/TT: 101.7 ps (at most 60), u_distributor.slice_quad_data[401]$_DFF_P_/CLK
    PASS  drc     3 of 3 items passed (195 of 975 windows)
    SIGNOFF FAIL mulberry_ez (not signed off): 25 passed; failed: clocks; open: slack, electrical, goals

Its figures replace T7's in ``runs/signoff.csv`` (setup -50.8 ps, hold +1.9 ps, 406.1 mW, 806,779 um of wire,
37,303 synthesized cells). The two clock pins' cause was not traced; T7 met both limits.

What stands open
----------------

- T8b's recorded sign-off fails on two clock pins, and the own checks were not run on it.
- Setup at SS: the ``quad_valid`` inputs into lane 3's clock gate enables (-50.8 ps), through hold buffers that the
  first ECO round put on a path shared with hold-critical loads. The first round's early-leaf delays also launch
  the ``credit_ok`` paths late (T8a -40.3 ps, T8b -34.3 ps before the second round).
- Slew at SS on five pins, the worst the constant ``slice_index`` input of slice 1 carried by the floorplan's
  repeater.
- The tree stage's 14 sinks at 560 to 570 ps, and the flat insertion and skew on the routed database, were not read.
