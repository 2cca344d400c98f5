T9 and T10: more ECO rounds on T8b's routed database
====================================================

Run T9 is T8b's database (``r15_top_rebuild.rst``) through its second ECO round, then a third and a fourth round
on the routed database (``make top-eco3 top-eco4``, ``flow/scripts/top_eco3.tcl`` and ``top_eco4.tcl``, commits
``bac11d9`` and ``0312bab``), the final stage and the GDS. Every stage ran on eight threads. The slice is S5's.

Causes of T8b's misses
----------------------

T8b's recorded sign-off failed on two clock pins and left setup and slew open. Each miss was read on T8b's final
database in OpenROAD sessions at one corner with sign-off's SPEF, which gave the same slew figures as sign-off:

.. list-table::
   :header-rows: 1

   * - Miss in T8b's sign-off
     - Cause on the layout
   * - slew 241.4 ps at SS on ``u_slice_1/slice_index[0]``
     - A constant pin. The floorplan gives the east slices' control pins repeaters in the horizontal channel, so
       the TIEHI at (16.0, 186.5) drove ``east_slice_repeater_2`` at (98.3, 185.9), whose wire ran 166 um up the
       vertical channel to the pin at (111.9, 352.2).
   * - slew 214.9 ps at SS on ``send_entry[77]/D`` and three more copies
     - ``wire24599`` (BUFx4f) drove 29.7 fF and a 68.6 ps wire to the replicated ``send_entry`` registers beside
       the slices, as routed after the second round.
   * - clock slew 101.7 ps at TT on ``slice_quad_data[401]/CLK``
     - The register at (1.3, 190.8) hung on ``clkbuf_leaf_7_clock_tap_west-north_registers`` at (9.8, 292.3), 110
       um away (110.3 ps of slew at SS).
   * - port skew 77.6 ps at SS (58.8 allowed) on ``g_lane[0].g_entry[2].value[131]``
     - Its clock gate ``u_icg_clone_6`` drives only this register, behind ten delay stages of the tree stage
       (``clock_level_gate_2_0_0`` to ``_9``): 75.0 ps after the mean of the 6,367 core_clk port registers.
   * - setup -50.8 ps at SS, ``quad_valid[3]`` into lane 3's gate enables
     - The first round's hold buffers ``hold24751`` (66.5 ps) and ``hold24777`` (46.3 ps) on the shared part of the
       path; the fast corner left 51 and 59 ps of hold slack through them.

Third round (``top_eco3.tcl``)
------------------------------

Read with the second round's route extracted again (``eco3_before.spef``):

- Constant slice pins: each slice input driven by a buffer from a tie cell gets a tie of its own beside the pin;
  the repeater and the old tie go. Four pins (``slice_index[1:0]`` of slices 1 and 3), ties placed at x = 110.538 um
  beside the pins.
- Far registers: a register more than 40 um from its leaf buffer with more than 64 ps of clock slew at SS moves to
  the nearest leaf net of the same clock, ungated, whose driver arrives within 20 ps of its own. Four moved
  (``slice_quad_data[401]`` 21 um from its new leaf, ``slice_ring_data[29]``, ``tag_read_pointer[3]`` and ``[4]``);
  ``packet[34]`` (68.1 ps, 46 um) had no leaf within 40 um and stayed.
- Late delay chains: a chain of ``clock_level_*`` stages whose port registers come more than 40 ps after their mean
  loses the stages that bring them nearest it. One chain: 3 of 10 stages of 24.6 ps ahead of ``value[131]``'s gate.
- Hold buffers on setup paths: 3 removed (``hold24751``, ``hold24753``, ``hold24777``).
- Then slew repair (15 nets, 13 buffers), setup by sizing and Vt (36 cells, -12.5 to +9.4 ps on the round's view),
  hold repair (59 endpoints, 13 buffers) and the route of 113 nets to 0 markers in four passes (1,245, 40, 19, 0),
  25 minutes, peak 24.0 GB.

Timed at one corner on its extracted wires, the third round's database had no slew pin at SS, its worst register
clock slew was 62.6 ps at SS, and setup still missed by 40.6 ps at SS: its hold repair had put ``hold24827``
(61.4 ps) and ``hold24828`` (27.3 ps) on the same ``quad_valid[3]`` path.

Port budgets' reference register
--------------------------------

The SDC counts every port budget from the register nearest the mean clock arrival (``at_mean_arrival``), chosen
when the SDC is read. Every ECO session read the SDC right after the database and before the extracted wires, so it
chose that register on a clock without wire: its input paths began at 548.2 ps at SS where sign-off's began at
524.0 ps. The hold repair of each round saw the ``quad_valid`` paths 24 ps shorter for setup and longer for hold than
sign-off does, and buffered them. The fourth round reads the wires first, and its register,
``u_tile_engine.issue_slice[2]``, arrives at 524.0 ps at SS, as sign-off's does.

Sign-off chooses the register in a session of one corner; the project's flat timing check (``make checks``) chooses
it among the slices' sinks too. On T8b at FF the flat check's register came 5.7 ps before the top's (281.6 against
287.3 ps), and the input hold paths into lane 0's buffer entries missed by up to 3.8 ps at FF in func mode and
2.1 ps in shift mode, where the top alone met them.

Fourth round (``top_eco4.tcl``)
-------------------------------

- Before: setup -16.4 ps at SS and hold +4.3 ps at FF on the round's view (sign-off's reference register).
- Hold buffers on the worst paths of the 11 endpoints under 10 ps of setup slack: ``hold24827`` and ``hold24828``
  removed.
- Nets on paths with less than 60 ps of setup slack at SS (464) are held from hold repair, so that a short path
  through them is delayed beside its own endpoint.
- The core_clk data and scan inputs take 10 ps more hold requirement, for the flat block's reference.
- Hold repair with the slices' arcs 5% early and a 10 ps margin: 258 endpoints (worst -24.5 ps on
  ``g_lane[3].candidate_valid[2]``) to +10.0 ps with 92 buffers. Setup on the round's view +19.2 ps before them.
- The route of 183 nets to 0 markers in four passes (360, 17, 9, 0), 27 minutes, peak 22.2 GB.

The slew repair after hold was left out: on the merged net of a removed buffer it stopped with RSZ-0074 (a global
route that reaches one pin of two). The round's report after hold repair lists no slew or capacitance violator.

Sign-off of T9
--------------

The first sign-off run on T9's final database failed only because the pending rows of setup, slew and clocks had
nothing left under them; it was stopped, the rows were removed, and
``signoff run signoff/mulberry_ez.toml --record --out build/signoff/mulberry_ez`` (ten cores, 26 minutes) gave::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc, lvs, routing, ir, power, equiv, rtl, gatesim, bench, coverage, mutants (28 groups in all)
    OPEN  goals        3 of 4 items passed
          fail bench_inphase_samples_per_clock: 14.8 (at least 16) [open: ...]
    SIGNOFF OPEN mulberry_ez (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Item
     - T8b
     - T9
   * - setup at SS (func)
     - -50.8 ps, 12 endpoints
     - +19.1 ps, ``g_lane[3].candidate_valid[0]`` into ``send_entry[11]``
   * - hold at FF (func)
     - +1.9 ps
     - +13.6 ps, ``quad_valid[3]`` into ``g_lane[3].older[44]``
   * - slew at SS
     - 5 pins over 200 ps
     - 0 pins, worst 183.4 ps (``output1340/A``)
   * - clock slew at TT
     - 101.7 ps
     - 55.1 ps (60 allowed)
   * - port register skew at SS
     - 77.6 ps
     - 40.7 ps (58.8 allowed), ``response_data[151]`` at 531.4 ps against a mean of 490.7 ps
   * - clock skew, top registers at SS
     -
     - 74.7 ps
   * - IR drop, VDD / VSS
     - 2.003% / 1.344%
     - 2.003% / 1.344% (2.25% allowed)
   * - power at TT from the workload
     - 406.1 mW
     - 406.0 mW
   * - DRC, LVS, router markers
     - clean, clean, 0
     - clean, clean, 0
   * - hold buffers (instances named ``hold*``)
     - 4,609
     - 4,713

Every check of the top passes; the verdict stays OPEN on the goal of 16 samples per clock with four lanes in phase,
which the pending list carries at 14.8 (run B4); the rate is listed as open and is not a closure item. The figures replace
T8b's in ``runs/signoff.csv``.

The project's own checks on the recorded run's netlist and SPEF (``make checks``): reset X, slice and block scan
shift (20 chains, 31,299 scan flops, longest 4,089), the flat clock tree (core_clk 489.9 to 570.6 ps at SS, skew
80.7 ps; 444.7 and 76.7 ps at TT; 374.0 and 78.1 ps at FF), flat timing in both modes at every corner, and the SLVT
share (6.9% of 191,961 cells) pass. The channel check fails: the third round's four ties stand in the vertical
channel, which carries only wires, clock buffers and repeaters::

    FAIL: eco3_tie_0 (TIEHIx1_ASAP7_75t_L) in the vertical channel is not a buffer or inverter
    FAIL check-channels: 4 problems; channels 11.952 and 11.874 um

Fifth round and T10 (``top_eco5.tcl``)
--------------------------------------

Each tie in a channel moves to the nearest point outside the array, straight out from the array's edge nearest its
pin, and a tie more than 30 um from its pin drives a BUFx4f repeater beside the pin (commit ``725c307``). Slice 1's
ties went 4.0 and 5.3 um north of the array, to (111.8, 359.6) and (111.9, 359.6); slice 3's to the east band at
(197.7, 177.9) and (197.5, 179.6), 83.8 um from the pins, with repeaters at (110.3, 177.9) and (110.3, 179.6) in the
channel. Six nets (and 18 whose wire ended inside a pin) were routed again to 0 markers in six passes (169, 4, 8, 6,
6, 0), 29 minutes. T10 is T9 with this round.

``signoff run signoff/mulberry_ez.toml --record --out build/signoff/mulberry_ez`` on T10 (eight cores) gave the same
verdict and timing as T9: 28 groups passed, setup +19.1 ps at SS, hold +13.6 ps at FF, port register skew 40.7 ps,
clock slew 55.1 ps at TT, IR drop 2.003%, 406.0 mW, DRC and LVS clean, and goals open on the in-phase rate alone::

    SIGNOFF OPEN mulberry_ez (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt,
    faults, record

Its figures replace T9's in ``runs/signoff.csv``. The layout pictures in ``runs/`` are drawn from T10's final
database.
