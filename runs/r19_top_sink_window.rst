T11 and FT6: the top's registers into the slices' sink window
=============================================================

The clock distribution's design budgets (design review DR-31) keep a margin under the 595 ps and 100 ps limits: each
slice clock pin at most 260 ps from the block's pin, the four within 15 ps; the top's registers and SRAMs within
30 ps of the mean over the slices' sinks; the flat block at most 560 ps at SS and 90 ps of skew at every corner. The
flat clock check now reports them (commit ``50296fc``) beside the limits that it judges. On T10's recorded run
(``make check-clock-tree`` into ``build/checks_t10``) it read, at SS::

    check: core_clk budgets: slice clock pins u_slice_0 262.0, u_slice_1 255.7, u_slice_2 254.6, u_slice_3 262.0 ps (at most 260, within 15)
    check: core_clk budgets: 18336 slice sinks, mean 510.8 ps; 12269 top sinks 489.9 to 570.6 ps, mean 528.2 ps, 1665 more than 30 ps from the slices' mean

Three budgets were missed: the insertion (570.6 ps), slices 0 and 3's pins (262.0 ps), and the window (1,665 top
sinks; TT 1,367, FF 1,418).

Cause
-----

The tree stage aims each tap's registers at the slices' mean sink arrival on placement parasitics (T8b: 501.8 ps).
On T10's routed wires the top's core_clk registers came 528.1 ps on average, and the regions behind the first ECO
round's clock split buffers later still: the east band's north region, whose feed the first round split for slew,
took 33 to 43 ps more ahead of both its taps (gates 546.1 to 565.6 ps, registers 523.1 to 570.6 ps, the flat block's
latest sink ``u_tile_engine.stage_read_pointer[20]``). The tree stage's delay stages ahead of taps and gates, each
about 24 ps, had been counted on placement parasitics.

Sixth ECO round (``flow/scripts/top_eco6.tcl``, ``make top-eco6``)
------------------------------------------------------------------

On T10's fifth-round database and its extracted wires (``eco6_before.spef``):

1. Slice clock pins later than 256 ps have the buffers of their branch swapped to SLVT, nearest the pin first.
2. Target: the pins' mean plus the slices' mean insertion from the slice's per-pin report.
3. Each tap whose registers' mean is later than the target by more than half a stage's delay loses that stage, the
   nearest first: a levelling stage is taken out, and a first-round split buffer is bypassed for the tap alone. The
   same rule then runs for each clock gate's own levelling stages. Early taps are left alone.
4. The SDC is read again, so that the port budgets' reference register is chosen on the new tree, as sign-off
   chooses it.
5. Slew, setup and hold repair as in the final top's ECO, with nets on paths with less than 60 ps of setup slack, or
   120 ps from an input port, held from hold repair; legalization of the new cells and a route of the changed nets to
   zero markers.

Run T11 (the flow of commit ``e30ec46``, fourteen threads for the round and the final stage) made these changes:

- Slices 0 and 3: ``u_slice_N_clock_1`` (BUFx16f) and the level stage beside it (BUFx12) to SLVT, 261.5 to
  254.8 ps on the flow's wires; slices 1 and 2 stay at 255.3 and 254.1 ps. Target 503.5 ps.
- Taps: eight levelling stages taken out (about 24 ps each; east-north registers 29.3 ps) and two split buffers
  bypassed (east-north gates 32.8 ps, west-north gates 27.7 ps). Clock gates: 98 levelling stages taken out, most
  of them ahead of the lane buffers' entry gates and the tile engine's pack, unpack and request gates.
- The port budgets' reference moved from ``u_tile_engine.issue_slice[2]`` to
  ``u_distributor.g_lane[2].u_buffer.older[11]`` (507.8 ps at SS).
- Repair: 2 slew buffers; no setup violation; 2,052 nets held; 499 hold endpoints, 239 hold buffers (4,952 in the
  block, T10 4,713). 245 new or resized cells and 540 nets routed again in four passes (879, 43, 39, 0 markers).

The round's own report, on the flow's wires, SS (top core_clk registers by tap, late arrival)::

    eco6: before  all taps: 11810 registers, 497.4 to 570.6 ps, mean 528.1 ps, 3536 more than 30 ps from the target
    eco6: after   all taps: 11810 registers, 473.7 to 546.6 ps, mean 511.0 ps, 566 more than 30 ps from the target

.. list-table::
   :header-rows: 1

   * - Tap
     - registers
     - T10 (ps)
     - T11 (ps)
   * - east-north gates
     - 654
     - 546.1 to 565.6, mean 557.5
     - 501.2 to 520.7, mean 512.6
   * - east-north registers
     - 1,069
     - 523.1 to 570.6, mean 546.5
     - 493.8 to 541.2, mean 517.2
   * - north-east gates
     - 2,777
     - 513.6 to 549.6, mean 528.5
     - 486.3 to 540.9, mean 520.2
   * - east-south gates
     - 2,220
     - 510.1 to 546.0, mean 529.5
     - 487.7 to 537.0, mean 520.0
   * - north-west gates
     - 1,659
     - 501.3 to 537.9, mean 520.3
     - 476.5 to 513.1, mean 495.5
   * - north-east registers
     - 316
     - 519.1 to 570.4, mean 528.5
     - 495.3 to 546.6, mean 504.7
   * - east-south registers
     - 382
     - 522.0 to 545.6, mean 531.6
     - 498.0 to 521.6, mean 507.5

Two trials came before it. In the first, the SDC was not read again after the stages went; in both, hold repair gave
the ``vis_ready[1]`` input two BUFx2 hold buffers (46 and 58 ps at SS on the routed wires), and the final database
missed setup at SS by 43 and then 31 ps on the merge's skid registers, whose hold slack in func at FF without them
was about +8 ps. Hold repair now holds the nets of input port paths with less than 120 ps of setup slack as well,
here and in the final top's ECO (``eco/final/top_eco.tcl``), design review DR-52.

Sign-off, recorded (``make top-signoff``, eight threads)::

    SIGNOFF OPEN mulberry_ez (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt,
    faults, record

The one open item is the in-phase goal (14.8 against 16). The own checks on the recorded run's netlist and SPEF
(``make check-clock-tree``, ``check-flat-timing``, ``check-scan-top``, ``check-slvt``, ``check-channels`` in
``build/checks``) read, for core_clk at SS::

    func/SS core_clk: 30605 sinks, insertion 473.3 to 547.0 ps (u_top_registers.packet[34]$_DFFE_PP_/CLK, u_distributor.send_entry[107]$_DFF_P_/CLK), skew 73.7 ps
    func/SS core_clk budgets: slice clock pins u_slice_0 255.4, u_slice_1 255.7, u_slice_2 254.6, u_slice_3 255.4 ps (at most 260, within 15)
    func/SS core_clk budgets: 18336 slice sinks, mean 507.3 ps; 12269 top sinks 473.3 to 547.0 ps, mean 514.0 ps, 522 more than 30 ps from the slices' mean

.. list-table::
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - setup at SS / hold at FF, sign-off (ps)
     - +19.1 / +13.6
     - +20.7 / +7.7
   * - flat block core_clk insertion at SS / TT / FF (ps)
     - 570.6 / 444.7 / 374.0
     - 547.0 / 426.8 / 360.2
   * - flat block core_clk skew at SS / TT / FF (ps)
     - 80.7 / 76.7 / 78.1
     - 73.7 / 67.7 / 64.8
   * - slice clock pins at SS (ps)
     - 254.6 to 262.0
     - 254.6 to 255.7
   * - top sinks more than 30 ps from the slices' mean, SS / TT / FF
     - 1,665 / 1,367 / 1,418
     - 522 / 356 / 394
   * - flat timing, worst hold at FF, func / shift (ps)
     - +4.1 / +6.1
     - +2.3 / +15.0
   * - port register skew at SS (ps)
     - 40.7
     - 34.8
   * - clock slew at TT (ps)
     - 55.1
     - 55.1
   * - IR drop VDD / VSS, power at TT
     - 2.003% / 1.34%, 406.0 mW
     - 2.003% / 1.344%, 405.4 mW
   * - hold buffers
     - 4,713
     - 4,952
   * - SLVT share
     - 6.9% of 191,963 cells
     - 6.9% of 192,098 cells

The insertion budget (560 ps), the skew budget (90 ps) and the slice pins' budget are met on T11 at every corner.
The window is not: 522 top sinks at SS lie more than 30 ps from the slices' mean, most of them the tails of the
north-east and east-south gate taps, whose taps have no stage ahead of them, and the earliest sinks of the
north-west and south-east gate taps after their stage went. The flat block's func hold margin at FF fell from +4.1 to +2.3 ps, with the earlier port reference and the earlier
top registers; in shift it rose from +6.1 to +15.0 ps.

FT6
---

FT6 is the final top's ECO (``make final-top-signoff``, seven threads) on T11's final database with run F4's slice
views, with the same hold rule for input port paths:

- Before repair: setup +18.3 ps at SS, hold -8.2 ps at FF (253.1 ps in all).
- Slew: 44 violations, 46 buffers, 12 cells resized. Setup: no violation. 2,129 nets held from hold repair.
- Hold: 497 endpoints, 273 buffers (5,225 in the block; FT5 5,126). 335 new or resized cells and 541 nets routed
  again in five passes (1,404, 79, 66, 1, 0 markers). All 6 macros at their base place and orientation.

Sign-off, recorded (``build/signoff/mulberry_ez_final``)::

    SIGNOFF OPEN mulberry_ez_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt,
    faults, record

The own checks on the recorded run (the targets of ``make final-checks``, run side by side with its settings, into
``build/flow/final/checks``) read, for core_clk at SS::

    func/SS core_clk: 32205 sinks, insertion 472.1 to 546.1 ps (u_tile_engine.g_request[2].id_value[0]$_DFF_P_/CLK, u_distributor.send_entry[107]$_DFF_P_/CLK), skew 74.1 ps
    func/SS core_clk budgets: slice clock pins u_slice_0 255.6, u_slice_1 255.0, u_slice_2 254.7, u_slice_3 250.2 ps (at most 260, within 15)
    func/SS core_clk budgets: 19936 slice sinks, mean 509.5 ps; 12269 top sinks 472.1 to 546.1 ps, mean 512.3 ps, 253 more than 30 ps from the slices' mean

.. list-table::
   :header-rows: 1

   * - Figure
     - FT5 (on T10)
     - FT6 (on T11)
   * - setup at SS / hold at FF, sign-off (ps)
     - +20.8 / +11.7
     - +18.4 / +9.7
   * - flat block core_clk insertion at SS / TT / FF (ps)
     - 569.8 / 443.6 / 373.1
     - 546.1 / 425.7 / 359.3
   * - flat block core_clk skew at SS / TT / FF (ps)
     - 80.2 / 74.4 / 77.2
     - 74.1 / 66.6 / 63.9
   * - top sinks more than 30 ps from the slices' mean, SS / TT / FF
     - not reported
     - 253 / 286 / 456
   * - flat timing, worst hold at FF, func / shift (ps)
     - +7.7 / +7.9
     - +9.7 / +15.0
   * - port register skew at SS (ps)
     - 40.6
     - 34.1
   * - clock slew at TT (ps)
     - 55.1
     - 55.1
   * - IR drop VDD / VSS, power at TT
     - 2.013% / 1.351%, 407.9 mW
     - 2.013% / 1.351%, 407.3 mW
   * - SLVT share
     - 5.1% of 200,832 cells
     - 5.1% of 200,829 cells

The insertion, skew and slice pin budgets are met at every corner on FT6 as on T11, and the window is not (253 top
sinks at SS). The release runs (``signoff run --release``) were made on T10 and FT5 and not again on T11 and FT6.
