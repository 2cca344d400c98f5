T12, FT7, RL2: both tops laid out and signed off with the new tile engine and shift constraints
===============================================================================================

Run T12 builds the base top from synthesis with the tile engine and SDCs of ``r25_load_rate_shift.rst``, and run
FT7 makes the final top from T12's database by the final top's ECO. Both slices (S6, F5) were already signed off.
Run RL2 is the release runs of the four configurations.

Base top (T12)
--------------

T12's route (68 minutes at eight threads, 0 markers) is the one that ``r25_load_rate_shift.rst`` describes. Its ECO
databases of that session were set aside, and ``make signoff`` made rounds 1 to 6 and the final stage again on
fourteen threads on CPUS_WIDE, one make alone (stage times from ``build/stage_times.log``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
   * - ECO round 1
     - 14
     - 20.4
   * - ECO round 2
     - 14
     - 22.4
   * - ECO round 3
     - 14
     - 23.5
   * - ECO round 4
     - 14
     - 21.8
   * - ECO round 5
     - 14
     - 20.5
   * - ECO round 6
     - 14
     - 22.7
   * - ECO round 7
     - 7
     - 34.2
   * - final stage
     - 14
     - 1.5

The route and rounds 1, 2, 3 and 5 of this run, extracted again with ``flow/scripts/top_extract.tcl``, gave SPEFs
byte for byte equal to those of the set-aside databases apart from the date line, so the double make of the earlier
session had not changed their wires.

First sign-off: two groups failed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mulberry_ez.toml --record`` on the final database of round 6 (not recorded, since it failed)::

    FAIL  electrical   13 of 19 items passed
        fail slew/func/SS: 2 pins over; worst clock_level_gate_1_0_0/A 0.2246 ns (at most 0.2),
                           clock_level_gate_2_6_0/A 0.2244 ns (at most 0.2)
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 62.143 ps (at most 60), u_core_reset_sync.stage[0]$_DFF_P_/CLK; 1 of 13274 pins over

Every other group passed. The causes, read from the database:

- ``clock_level_west-north_gates_1_10`` at (11.7, 189.3) um drove, on its own, the first stages of two levelled
  clock gates at (8.3, 357.5) and (9.1, 357.2), 168 um north. The sixth round had fed the region's tap from ahead of
  this stage (``bypassed`` in its log), so the stage kept only the long branch. Rounds 1 to 6 read the wires from
  before their own changes, and the sixth round's electrical report, made before its changed nets were routed,
  listed nothing; the final stage's report listed both pins, but did not stop.
- The leaf net ``clknet_2_1_0_clock_tap_west-south_registers_net`` (driver at (4.3, 152.0)) reaches the core reset
  synchronizer's first stage at (6.2, 61.8), 90 um south, beside eight sinks within 35 um of the driver. Its pin
  reads 68.1 ps at SS and 62.1 ps at TT on the flow's extraction as well.

The seventh round
~~~~~~~~~~~~~~~~~

``flow/scripts/top_eco7.tcl`` reads round 6's routed wires (extracted in a session of its own: an extraction in
the routing session dropped the router's patches, and a first try of the round then reached 2.2 million markers in
its detailed route and was stopped), judges the SDC's 200 ps at SS and each register, gate, SRAM and slice clock pin
at TT against 60 ps (read with ``report_slews``; a first version set ``set_max_transition -clock_path 60`` and read
no register clock pin over it, and was stopped), and places one buffer of the driver's master halfway to the pins
over the limit::

    eco7: 2 pins over the SDC's transition limit at SS
    eco7: clock pin u_core_reset_sync.stage\[0\]$_DFF_P_/CLK at 62.14 ps at TT
    eco7: 1 of 13563 register, gate or SRAM clock pins over 60 ps at TT
    eco7: eco7_slew_0 (BUFx12_ASAP7_75t_L) at (10.511, 273.443) on clock_level_west-north_gates_1_10_net,
          driving clock_level_gate_2_6_0/A, clock_level_gate_1_0_0/A
    eco7: eco7_slew_1 (BUFx12_ASAP7_75t_L) at (5.573, 107.052) on clknet_2_1_0_clock_tap_west-south_registers_net,
          driving u_core_reset_sync.stage\[0\]$_DFF_P_/CLK
    eco7: 2 buffers added, 4 nets routed again

The detailed route ended with 0 violations. The final stage now stops on any pin over the SDC's transition or load
limit; on T12 it printed ``final: no pin over the SDC's transition or load limit``, with setup +8.9 ps at SS and hold
+3.5 ps at FF on its own extraction (as before the round).

Recorded sign-off
~~~~~~~~~~~~~~~~~

``make signoff`` (phase 5, eight threads on 0-7)::

    SIGNOFF PASS mulberry_ez: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack in ps from the run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - T12 setup / hold
     - T11r setup / hold
   * - func SS
     - +8.9 / +26.5
     - +20.7 / +19.5
   * - func TT
     - +170.8 / +16.3
     - +163.1 / +16.6
   * - func FF
     - +248.7 / +6.4
     - +233.6 / +7.7
   * - shift SS
     - +589.8 / +26.5
     - +605.3 / +19.5
   * - shift FF
     - +811.9 / +6.4
     - +820.0 / +7.7

Other figures: clock latency 478.9 ps at SS (core_clk),
ring_clk 245.9 ps; clock skew 72.2 ps; port skew 37.1 ps; clock slew 53.9 ps at TT; IR drop 2.003%; power 405.6 mW;
wire 825,486 um, 665,540 vias, 0 router markers, 0 DRC markers in the drawn windows; 38,700 cells synthesized
(sign-off's count; the flow's log gives 38,706), 53,851 placed, 73.3% utilization; timed endpoints 58,029 (56,874
in T11r), exceptions 11 (8), excepted endpoints 528 (492), longest max delay 11.176 ns (1.176 ns). Mutants 93.3% of all and 95.0% of control; lines and
branches 100%.

``runs/signoff.csv`` changed for ``mulberry_ez`` only: setup 0.020735 -> 0.008877 ns, hold 0.007671 -> 0.006396 ns,
cells 37,303 -> 38,700, cell area 9,323.17 -> 9,510.94 um2, wire 806,260 -> 825,486 um, power 405.437 -> 405.574 mW,
tile swap 1,764 -> 1,785 cycles, and the exception figures above.

Own checks of the base block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks-pass`` (eight threads on 0-7) on T12's sign-off netlists and SPEF, with the base slice's S6:

- ``PASS check-reset-x: 0 of 109 samples with an unknown control output``
- ``PASS check-scan-slice: 4 chains, 4560 of 4560 scan flops in chains, longest 1140``;
  ``PASS check-scan-top: 20 chains, 31514 of 31514 scan flops in chains, longest 4161``
- ``PASS check-clock-tree: 6 mode and corner sessions``: core_clk 30,820 sinks, 483.9 to 557.2 ps and 73.3 ps of
  skew at SS (364.7 to 425.3 and 60.6 at TT, 298.3 to 356.7 and 58.3 at FF), the same in ``shift``; ring_clk 792
  sinks, 229.8 to 279.7 ps and 49.9 ps at SS; slice clock pins 253.0 to 256.5 ps at SS; 1,169 of the top's 12,484
  sinks more than 30 ps from the slices' mean of 506.4 ps at SS (614 at TT, 9 at FF).
- ``PASS check-flat-timing: 6 mode and corner sessions``: 31,580 register clock pins, 0 without a rising clock
  arrival, in each mode and corner; setup / hold WNS func +8.9 / +26.5 ps at SS, +177.0 / +16.3 at TT, +248.0 / +6.4
  at FF; shift +588.5 / +26.5, +736.0 / +16.3, +811.3 / +6.4. Each session lists 1,448 drivers without parasitics
  (``build/checks/flat_timing/*.annotation``).
- ``PASS check-slvt: 6.8% SLVT over 193079 cells of the whole block, limit 32%``
- ``PASS check-channels: 2x2 slices at R0, channels 11.952 and 11.874 um, only buffers and inverters in them``
  (1,706 of them)

``checks-bad-inputs`` passed (``PASS checks-bad-inputs: every check failed on its bad input and passed its good
case``), and ``check-slice-shift-held-port`` gave on the signed-off base slice 0 of 4,576 register clock pins without
a rising arrival in ``shift`` at SS and FF with the committed SDC (PASS) and 2,320 with the held-port SDC (FAIL), as
in S6. ``make checks-pass`` ended with 0 and left its stamp.

Final top (FT7)
---------------

``eco/final/top_eco.tcl`` on T12's final database with the final slice's views (seven threads on 8-14, 43 minutes):
237 new or resized cells, 411 nets routed again; the final stage read setup +11.9 ps at SS and hold +8.3 ps at FF on
its own extraction. Its recorded sign-off failed one group, and was stopped before its DRC and mutant groups ended::

    FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_slice_1 and net25064 at 191.817 357.541 um

The ECO's own route report (``eco_route_drc.rpt``) held the same marker: the router had ended its forty iterations
with it, and the ECO kept the database. ``eco/final/top_reroute.tcl`` now reads that report, takes the wires off
each net that a marker names and routes them again, at most three times, and stops on a marker that is left.

Routed again alone, net25064 came back with the same marker after the router's iterations (that try was stopped).
The net's driver, the ECO's buffer ``wire25065``, stood in the east band at (196.9, 356.4) beside the slice's
north-east corner, and its only sink is ``u_slice_1/quad_data[133]`` on the slice's north edge at x = 179.7: the
route ran 17 um west along the edge, on M2 and with a wrong-way M3 jog 27 nm above the slice's boundary beside its
pins. The stage now first moves such a driver out of the slice's edge beside the pin, legalized with every other
cell locked, and routes its two nets again::

    reroute: wire25065 moved from (196.884, 356.400) toward u_slice_1/quad_data[133] at (179.724, 358.534)
    reroute: wire25065 legalized at (179.712, 359.100)
    reroute: 1 drivers moved, slice_quad_data\[294\], net25064 routed again

The final stage on the rerouted database read setup +11.9 ps at SS and hold +8.3 ps at FF on its own extraction.
``make final-checks-pass`` (seven threads on 8-14) then ran the recorded sign-off::

    SIGNOFF PASS mulberry_ez_final: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - FT7 setup / hold
     - FT6r setup / hold
   * - func SS
     - +11.9 / +23.4
     - +18.4 / +19.5
   * - func TT
     - +170.9 / +16.6
     - +162.9 / +18.4
   * - func FF
     - +246.5 / +8.3
     - +233.1 / +9.7
   * - shift SS
     - +586.0 / +23.4
     - +603.9 / +19.5
   * - shift FF
     - +810.2 / +8.3
     - +819.6 / +9.7

Other figures: core_clk latency 477.2 ps at SS, ring_clk 245.9 ps; clock skew 71.3 ps; port skew 37.7 ps; clock slew
53.9 ps at TT; IR drop 2.013%; power 407.4 mW; wire 825,817 um, 667,571 vias, 0 router markers, 0 DRC markers in the
drawn windows; 54,080 placed cells, 73.3% utilization; timed endpoints 58,037, exceptions 11, excepted endpoints
528. Mutants 93.3% of all and 95.0% of control; lines and branches 100%. ``runs/signoff.csv`` changed for
``mulberry_ez_final`` only, in the same figures as the base top's.

The final revision's own checks (``make final-checks-pass``, seven threads on 8-14) pass on FT7's sign-off netlists
and SPEF:

- ``PASS check-reset-x: 0 of 109 samples with an unknown control output``
- ``PASS check-scan-slice: 4 chains, 4960 of 4960 scan flops in chains, longest 1240``
- ``PASS check-scan-top: 20 chains, 33114 of 33114 scan flops in chains, longest 4161``
- ``PASS check-clock-tree: 6 mode and corner sessions``, with core_clk over 32,420 sinks at 483.7 to 556.1 ps at SS
  (skew 72.4 ps), 364.7 to 424.8 ps at TT (60.1 ps) and 298.3 to 352.1 ps at FF (53.8 ps), and ring_clk over 792 sinks
  at 229.8 to 279.7 ps at SS (49.9 ps), the same in ``func`` and ``shift``
- ``PASS check-flat-timing: 6 mode and corner sessions``: ``func/SS setup WNS 11.9 ps``, ``func/FF hold WNS 7.8 ps``,
  ``shift/SS setup WNS 595.5 ps``, ``shift/FF hold WNS 7.8 ps``
- ``PASS check-slvt: 4.9% SLVT over 201716 cells of the whole block, limit 32%``
- ``PASS check-channels: 2x2 slices at R0, channels 11.952 and 11.874 um, only buffers and inverters in them``
- the macro-place check of both final levels and its bad inputs (one slice moved by a site fails it)

Release runs (RL2)
------------------

``signoff run signoff/NAME.toml --release`` on the slices, one after the other on one core (core 14) beside T12's
ECO rounds, at commit ``8992a32`` with the S6 and F5 databases::

    SIGNOFF PASS mulberry_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mulberry_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/mulberry_ez.toml --release`` on T12 (eight threads on 0-7, after the recorded run)::

    SIGNOFF PASS mulberry_ez: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the recorded figures (setup +8.9 ps, hold +6.4 ps; the record group passes), mutants 93.3% of all and 95.0% of
control, lines and branches 100%.

``signoff run signoff/mulberry_ez_final.toml --release`` on FT7 (eight threads on 0-7, after the recorded run)::

    SIGNOFF PASS mulberry_ez_final: 31 passed; not applicable: antenna, rebuilt, faults

with the recorded figures (setup +11.9 ps, hold +8.3 ps).
