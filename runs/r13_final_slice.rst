F1, F2 and FT1: final revision slice in the base outline, and a first final top
===============================================================================

The final revision (D24S8 stencil) of the slice is built by ``eco/final/final.mk`` from the patched copy of the
frozen RTL. Its floorplan takes the base slice's outline, pins, SRAM places and taps from run S4's database, and
every later stage is the base's script, with an ECO stage that buffers long nets and repairs setup on the extracted
wires. The database in ``build/flow/final/slice`` was routed once, on seven threads. We call its sign-off run F1, the
function runs of both levels on the final sources F2, and a trial of the final top's flow on run T5's database FT1.

Sign-off (F1)
-------------

F1 is ``signoff run signoff/mulberry_slice_final.toml`` on that database (``build/signoff/mulberry_slice_final``).
Its first run followed the base configuration of the scan constraint change, in which the scan ports had no outside
delay and no budget in func. Every layout, logic, timing and function check passed, and the verdict was FAIL on two
sdc items and the missing record row::

    FAIL  sdc          18 of 20 items passed, 870 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives
            input_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mulberry_slice_final (not signed off): 28 passed; failed: sdc, record

Against the mean clock arrival the command takes a maximum of zero as no budget at all. A zero budget failed with
"(max above 0)" (``build/signoff/mulberry_slice_final_sdc``), and a zero budget against the pin edge failed on the
minimum (``build/signoff/mulberry_slice_final_sdc_pin``). The constraints were then changed to 10% of the period
outside on the scan ports in func, and the final configuration took the base's new entry. The timing group passed
on it (``build/signoff/mulberry_slice_final_timing``), and the run with ``--record`` gives::

    PASS  sdc          20 of 20 items passed, 543 s
    PASS  slack        36 of 36 items passed, 383 s
    PASS  frozen       4 of 4 items passed, 105 s
    SIGNOFF PASS mulberry_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 16 figures are in ``runs/signoff.csv``, and the database, slack and sizes are those of the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (base)
     - F1 (final)
   * - setup WNS at SS / TT / FF (ps)
     - +28.3 at SS
     - +14.1 / +163.1 / +243.6
   * - hold WNS at FF (ps)
     - +15.7
     - +12.8
   * - clock skew / clock slew at TT (ps)
     - 57.5 / 40.0
     - 37.9 / 29.3
   * - insertion at SS, late, from the clock pin (ps)
     - 228.6 to 289.8, mean 246.3
     - 219.8 to 264.9, mean 235.2
   * - cell area (um2)
     - 4,387
     - 4,754
   * - power at TT from the workload
     - 95.7 mW
     - 96.2 mW
   * - IR drop, VDD
     - 0.366%
     - 0.366%
   * - router markers, DRC
     - 0, clean
     - 0, clean on 36 of 153 windows
   * - frozen (ports, pins, pin order, outline)
     - n/a
     - 4 of 4
   * - SRAM places (``make final-slice-check-macros``)
     - n/a
     - all 16 at their base place and orientation

The macro check fails as intended on a copy with one depth SRAM moved by a site
(``make final-slice-check-macros-bad``)::

    check_macros: u_memory.u_depth_ram_b0_l0.u_ram is fakeregfile_128x64 1134 47712 MY, base fakeregfile_128x64 1080 47712 MY

F3: the chain with the clock window stage
-----------------------------------------

F1 predates the base slice's clock window stage, and its sinks reached 219.8 ps at SS against the 230 ps floor of the
design budget. The final chain now runs that stage (``make final-slice-insertion``) between the route and the ECO, as
the base does. F3 is the whole chain rebuilt by ``make`` from an empty build directory on six threads (``CPUS=8-13``),
from the base slice's floorplan of the same rebuild, and signed off with ``make final-slice-signoff``
(``build/signoff/mulberry_slice_final``, recorded)::

    insertion: round 1, 4984 clock pins, late insertion 219.4 to 263.1 ps, spread 43.7 ps
    insertion: round 6, 4984 clock pins, late insertion 221.6 to 263.1 ps, spread 41.5 ps
    insertion: window 230 to 290 ps not met
    SIGNOFF PASS mulberry_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - F3
   * - setup WNS at SS / TT / FF (ps)
     - +14.1 / +163.1 / +243.6
     - +14.3 / +164.9 / +243.6
   * - hold WNS at FF (ps)
     - +12.8
     - +12.8
   * - clock skew / clock slew at TT (ps)
     - 37.9 / 29.3
     - 35.9 / 29.3
   * - insertion at SS, late, from the clock pin (ps)
     - 219.8 to 264.9, mean 235.2
     - 222.0 to 264.9, mean 235.3
   * - power at TT / IR drop
     - 96.2 mW / 0.366%
     - 96.2 mW / 0.366%
   * - SRAM places
     - all 16 in place
     - all 16 in place

The stage swaps the Vt of the leaf buffer above the earliest sink, one a round, and each swap moved the floor by
less than 1 ps. In the per-pin report at SS 1,456 of the 4,984 sinks lie under 230 ps, most of them the mark arrays'
registers (560), the S2 stencil and primitive ID registers (167) and an input entry (86). A few buffer swaps cannot
lift so many, and the 230 ps floor stays open. The final slice's tree builder would have to aim at a later insertion. The F3 figures of the stencil loop, utilization and cell counts equal F1's to
within 0.4 ps and 0.01%, and the tables below are F1's.

F4: the root shift
------------------

The final slice's tree reached its sinks about 14 ps before the base slice's (mean late insertion at SS 235.2 ps
against 248.8 ps in run S5, 177.7 against 187.1 ps at TT, 145.3 against 152.3 ps at FF), and the final top keeps the
base top's tree, which was matched to the base slice. A stage of the final chain now follows the window stage
(``make final-slice-root-shift``, ``eco/final/slice_root_shift.tcl``): the tree's buffers nearest the pin take RVT in
place of LVT, level by level from the root, each kept at RVT only while the latest sink stays 5 ps under the
ceiling. The swaps keep footprints and pins, so no cell moves, no wire changes and the route's extraction stays
valid. F4 is the chain from that stage on (ECO, finish, GDS, views), on eight threads (``CPUS=2-9``), signed off with
``make final-slice-signoff`` (recorded)::

    root shift: before: 4984 clock pins, late insertion 221.6 to 263.1 ps, mean 234.6 ps, 1685 under 230 ps
    root shift: level 0 delaybuf_6_core_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, 226.4 to 263.1 ps
    root shift: level 0 clkbuf_0_core_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, 227.1 to 270.4 ps
    root shift: level 1 delaybuf_7_core_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, 233.0 to 270.4 ps
    root shift: level 1 clkbuf_1_1__f_core_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, 233.0 to 270.8 ps
    root shift: level 1 clkbuf_1_0__f_core_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, 233.0 to 277.8 ps
    root shift: level 2 clkbuf_regs_0_core_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, 238.7 to 277.8 ps
    root shift: after 6 swaps: 4984 clock pins, late insertion 238.7 to 277.8 ps, mean 250.8 ps, 0 under 230 ps
    SIGNOFF PASS mulberry_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F3
     - F4
   * - setup WNS at SS / TT / FF (ps)
     - +14.3 / +164.9 / +243.6
     - +22.6 / +163.8 / +243.4
   * - hold WNS at FF (ps)
     - +12.8
     - +10.2
   * - clock skew / clock slew at TT (ps)
     - 35.9 / 29.3
     - 34.9 / 29.4
   * - insertion at SS, late, from the clock pin (ps)
     - 222.0 to 264.9, mean 235.3
     - 239.2 to 279.4, mean 251.5
   * - insertion at TT / FF, late (ps)
     - 165.4 to 197.3 / 134.3 to 163.0
     - 177.7 to 206.9 / 141.7 to 168.6
   * - power at TT / IR drop
     - 96.2 mW / 0.366%
     - 96.2 mW / 0.366%
   * - SRAM places
     - all 16 in place
     - all 16 in place

The insertion figures are the final database's per-pin reports (``reports/clock_insertion_*.rpt``), the others the
recorded sign-off. The window of 230 to 290 ps and the spread of at most 60 ps are met at SS (40.2 ps), and the mean
lies within 3 ps of the base slice's at every corner. The ECO met the new setup paths (a ``core_rst_n`` input into an
input entry's clock gate, whose budget is counted from the mean register arrival, which the shift moved later than
the gate's own clock pin: -22.0 ps before the ECO, +4.2 ps on the flow's own timing after it). The stencil loop,
utilization and cell counts are F3's to within 0.6 ps and 0.01% (``make final-slice-stencil-loop
final-slice-utilization``, run again on F4: stencil byte +135.7 ps and depth bits +109.7 ps at SS; 54.93% at the
floorplan); the tables below are F1's. The SRAM-place check failed as it should on its moved-macro input again.

Stencil loop
------------

The stencil test and ops sit in S2 behind the depth result. We timed the final database with its SPEF in func mode,
one corner a session (``make final-slice-stencil-loop``, logs in ``build/flow/final/slice/stencil``), to three groups
of S2 result registers: the stencil byte (bits 31 to 24 of each lane's result word), the depth bits, whose write
enable now takes the stencil test, and the write flag. Each group is timed from any start, from the eight depth SRAMs
and from the result registers themselves, which close the loop.

.. list-table::
   :header-rows: 1

   * - Setup slack (ps)
     - SS
     - TT
     - FF
     - S4 at SS
   * - stencil byte, worst start
     - +135.1
     - +391.9
     - +512.6
     - n/a
   * - stencil byte, from the depth SRAMs
     - +168.0
     - +391.9
     - +512.6
     - n/a
   * - stencil byte, from the result registers
     - +298.0
     - +562.0
     - +708.0
     - n/a
   * - depth bits, worst start
     - +109.4
     - +365.7
     - +481.9
     - +195.4
   * - depth bits, from the depth SRAMs
     - +137.3
     - +365.7
     - +481.9
     - +242.7
   * - write flag, worst start
     - +165.6
     - +427.5
     - +537.3
     - +190.8

At SS the worst path into the stencil byte starts at the forwarding select of the clear value, crosses the 24-bit
compare and ends in the byte's select by the depth result::

    u_pipeline.select_clear[0]$_DFF_P_/QN (SDFHx1)      382.3
    place5348/Y (BUFx2_ASAP7_75t_L)                     540.0
    wire15783/Y (BUFx3_ASAP7_75t_L)                     705.2
    _31212_/Y (OR3x1_ASAP7_75t_SL)                      932.9
    place3913/Y (BUFx2_ASAP7_75t_L)                    1086.8
    g_lane[1].u_lane.result_word[24]$_DFF_P_/D         1220.1   slack 135.1

From the SRAMs, the read takes 239.8 ps with the 10% derate and the logic from ``rdata_out`` to the register 678.6 ps.
At TT and FF the SRAM paths are the worst. At SS the depth bits lose 86 ps against S4 (+195.4 to +109.4 ps), and
105 ps from the SRAMs. That is more than the 17 ps of the lane-only synthesis estimate in the RTL notes of
``eco/final`` and within the 150 ps that the plan allows for stencil. The slice's worst path (+14.1 ps) lies outside
S2.

Size
----

Utilization is measured by the plan's definition, standard-cell area with taps over the rows
(``make final-slice-utilization``, ``eco/final/utilization.tcl``):

.. list-table::
   :header-rows: 1

   * - Database
     - base
     - final
   * - floorplan (synthesized netlist)
     - 49.97%
     - 54.93% (3,839.3 um2 over 6,989.3 um2)
   * - placement
     - 51.22%
     - 55.74%
   * - routed, final database
     - 63.76%
     - 69.01%

The final revision sits at 1.099 times the base at the floorplan, where the plan expected 1.08 (54%). Cells without
taps, fill and decap, against the specification's estimate of 27,000:

.. list-table::
   :header-rows: 1

   * - Count
     - S4 (base)
     - F1 (final)
   * - synthesized (sign-off's size check, logic cells)
     - 23,922
     - 25,577 (23,283)
   * - placed
     - 24,553
     - 26,278
   * - routed, all
     - 34,804
     - 36,908
   * - routed, less hold and clock tree buffers
     - 25,093
     - 27,207

The routed count less the 9,171 hold buffers and 530 clock buffers is 27,207, 0.8% over the estimate and 8.4% over
the base (9,201 and 510 in S4).

Function (F2)
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - bench
     - lines
     - branches
     - mutants, all / control
   * - top, ``build/signoff/final_ez_function``
     - 16 of 16
     - 100% (99.6% by the design's bench)
     - 100% (98.3%)
     - 90.0% / 95.0%
   * - slice, ``build/signoff/mulberry_slice_final_function``
     - 15 of 15
     - 100% (98.8%)
     - 100% (96.5%)
     - 90.0% / 95.0%

The slice run's survivors are two tile port address terms, the lost reset of ``s3_valid`` and, among the control
mutants, the lane's ``writer`` term stuck at 1 in its write enable. Three of the top's four survivors are of kinds
that the README lists for the base revision: the lost reset of ``s2_valid``, a window limit of 4 in place of 12 and a
synchronizer stage. The fourth, a tile port FIFO write select stuck at 1 (``mulberry_slice_tile_port.sv`` line 305 of
the patched copy), is caught by no run either.

Final top trial (FT1)
---------------------

The final top is an ECO on the base top's final database (``make final-top-eco final-top-final final-top-gds``, in
``build/flow/final/top``). The final slice's LEF equals the base slice's, so the top's outline, pins, macros and
routes stay valid, and the final slice's Liberty views at SS and FF time it again. We tried the flow on a copy of run
T5's database and SPEF, taken before run T6 replaced them.

The full ECO ran three times on four threads: setup and slew repair on the extracted wires, 511 new or resized cells
and 965 nets to route again (flow mode, setup -130.0 ps before and -55.3 ps after the repair). Each time the detailed
route was stopped in its first pass at about 21 GB, once by a terminate signal and twice by the kernel's OOM killer
while another top run held as much memory. FT1 then ran with ``FINAL_TOP_REPAIR=0``, which times the base top again
with the final slice's views and keeps its route, and took it through fill, GDS with the final slice's layout merged,
the macro-place check (all 6 macros in place, and slice 0 moved by a site fails) and
``signoff run signoff/mulberry_ez_final.toml -D base_top=build/flow/final/top/start/t5_final.odb``
(``build/signoff/mulberry_ez_final_trial``, not recorded). The first run without repair stopped on a Tcl ``return``
after it had written its database, which FT1 used as written, and the script was corrected.

.. list-table::
   :header-rows: 1

   * - Check
     - T5 (recorded)
     - FT1
     - Cause in FT1
   * - setup at SS (ps)
     - -125.6, 329 endpoints
     - -125.6, 328 endpoints
     - inherited, distributor to the south slices
   * - output setup at SS (ps)
     - -99.6 on ``scan_out[5]``
     - -57.2 on ``l2_req_valid`` from ``reset_west``
     - inherited; the scan outputs take 10% of the period in func since the constraint change
   * - hold at FF (ps)
     - -86.1, 845 endpoints
     - -86.1, 1,214 endpoints
     - inherited worst; 293 endpoints from the final slice's outputs
   * - slew over 200 ps at SS
     - 199 pins, worst 674 ps
     - 213 pins, worst 674 ps
     - inherited; 19 pins new and 5 gone, 9 of the new at slice pins
   * - clocks (port skew, clock slew at TT)
     - 83.8 ps, 69.9 ps
     - 83.8 ps, 69.9 ps
     - inherited
   * - routing
     - 9 markers at slice 3's north-east corner
     - the same 9
     - inherited
   * - sdc
     - pass
     - scan ports in func
     - the configuration lacked the base's new func budgets of the scan ports, added since
   * - DRC
     - 2 M4.S.1 markers
     - the same 2
     - inherited, on two of the router's markers
   * - levels
     - pass (S4)
     - fail
     - F1 was not yet PASS
   * - goals
     - in-phase 14.8 against 16 (pending)
     - in-phase 14.8 against 16
     - inherited from the RTL
   * - record
     - recorded
     - no row
     - not recorded, as a trial

Placement, grid, frozen (ports, pins, pin order and outline against T5), macros, IR drop, power, LVS, equivalence,
RTL match, gate-level simulation, bench (16 of 16), coverage, mutants, crossings, structure, corners, constrained and
exceptions pass, 22 checks in all. The pending list names ``mulberry_ez``, not ``mulberry_ez_final``, so what is open
for T5 fails here::

    SIGNOFF FAIL mulberry_ez_final (not signed off): 22 passed; failed: routing, drc, slack, clocks, electrical, sdc,
    levels, goals, record; not applicable: antenna, rebuilt, faults

The final slice's views change the top in two ways. Its outputs come about 29 ps earlier at FF, so with the same
database, SPEF and constraints the top misses hold at FF on 1,214 endpoints with the final slice's fast view and on
921 with the base slice's current one (run S5). The 293 new misses all start at slice outputs (``vis_data`` of slices
2 and 3 into the merge buffers, the tile request addresses and tile words into the engine), worst -51.7 ps. On
``u_slice_2/vis_data[0]`` the slack goes from +5.7 ps to -23.6 ps. Hold repair is therefore on by default in the
final top's ECO. Slew is over the limit on 19 new pins and no longer on 5. Nine of the new ones are slice pins,
five ``ring_out_data`` outputs and the ``core_rst_n`` input of slice 0 among them, which the ECO's slew repair takes.

Not checked
-----------

- The final top's repair and incremental route have not run to the end (FT1 kept T5's route), so the hold repair of
  the final slice's outputs and its route are untried.
- FT1 and the top's function run used the top RTL of the final sources as copied before the distributor change after
  T5. A new ``make final-sources`` copies the working tree's ``rtl`` as it stands.
- Of the project's own checks, scan shift passed on F1's netlist (4 chains of 1,240, all 4,960 scan flops), the
  four-state reset simulation on the final RTL, and the SLVT share of the slice alone (4.5% of 36,908 cells, S4 7.0%).
  Flat timing and the flat clock tree need a final top and were not run. ``make final-checks`` runs all of them.
- F1 was built before the base slice's clock insertion window stage (run S5), and its sinks reached 219.8 to 264.9 ps
  at SS, below the slice's window of 230 to 290 ps. F3 added that stage (222.0 ps) and F4 the root shift, which
  meets the window (239.2 to 279.4 ps).
- The DRC deck ran on 36 of the die's 153 windows. SRAM paths and power rest on typical-only views and are estimates.
- The stencil loop's figures come from the flow's own extraction (``final.spef``), not sign-off's.
