S5: slice clock sinks brought into the insertion window
========================================================

The slice's clock budget at SS is a late insertion of 230 to 290 ps from the ``core_clk`` pin to every flop and SRAM
clock pin, with a spread of at most 60 ps. Run S4 missed it at both ends, by its own per-pin report::

    slow: 4584 clock pins, late insertion 228.6 to 289.8 ps, mean 246.3 ps, spread 61.2 ps

S5 is run S4's routed database (run S3's route) taken through a new stage ahead of the ECO and then through the rest
of the chain in ``build/flow/slice_r2``, on four threads. The outline, the pins and their order, the SRAM places and the
abstract are exactly those of S4.

Cause
-----

Both ends sit below clock gates, and each gate's registers follow the arrival at the gate's clock pin.

- The 17 sinks under 230 ps are registers of input buffer entries 1 and 6. The gates of entries 1, 5, 6 and 7 stand
  within 1.6 um of ``clkbuf_leaf_0_core_clk``, whose net has 0.4 fF of wire, and get the clock at 99.5 ps. Those of
  entries 0 and 4 and of the two tile state buffers hang on ``clkbuf_leaf_1_core_clk`` at 102.5 ps. The next sinks
  (tile state buffer 0) start at 231.4 ps.
- The latest sinks are the 60 ``u_output.vis_data`` registers, up to 289.8 ps. Their gate at the south edge is fed
  through ``delaybuf_0_core_clk``, a delay buffer that the tree builder set in from its own estimate, 64 um from
  ``clkbuf_leaf_5_core_clk``. The routed net of that leaf buffer carries 24.6 fF and about 3 kOhm, and the delay
  buffer drives 55 um more, so the gate sees the clock at 178.6 ps against 142.6 to 147.2 ps at the eleven output
  entry gates beside it.

Fix
---

A new stage, ``flow/scripts/slice_insertion.tcl`` (``make slice-insertion``), reads the routed database with the
route's extraction and measures the window as the hand-off views do. The buffer that feeds the clock gate above the
earliest sink takes the next slower Vt, and the one above the latest sink the next faster, until both ends are 5 ps
inside the window. A Vt flavour has the same footprint and pins, so no cell moves and no wire is routed again. The
ECO then starts from this database, so its hold repair sees the new arrivals. The stage's own lines::

    insertion: round 1, 4584 clock pins, late insertion 228.3 to 289.3 ps, spread 61.0 ps
    insertion: clkbuf_leaf_0_core_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, above u_input.g_entry\[1\].entry_data\[66\]$_DFF_P_
    insertion: delaybuf_0_core_clk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, above u_output.vis_data\[47\]$_DFF_P_
    insertion: round 2, 4584 clock pins, late insertion 232.3 to 280.9 ps, spread 48.6 ps
    insertion: clkbuf_leaf_1_core_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, above u_tile_state.g_buffer\[0\].captured_depth_base\[11\]$_DFF_P_
    insertion: round 3, 4584 clock pins, late insertion 237.0 to 280.9 ps, spread 43.9 ps

The ECO added or resized 44 cells (S4 41), routed 83 changed nets and the 19 cut nets again, and its route ended clean after five
passes (925, 200, 197, 1 and 0 markers).

Results
-------

Insertion figures are from ``reports/clock_insertion_{slow,typical,fast}.rpt`` of the hand-off views, and the rest
from the sign-off runs of S4 (``build/signoff/mulberry_slice``) and S5 (``build/signoff/slice_r2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - S4
     - S5
   * - late insertion at SS, min / max / spread (ps)
     - 228.6 / 289.8 / 61.2
     - 237.3 / 281.4 / 44.1
   * - late insertion at TT, min / max / spread (ps)
     - 169.4 / 224.6 / 55.2
     - 175.1 / 219.1 / 44.0
   * - late insertion at FF, min / max / spread (ps)
     - 136.3 / 187.6 / 51.4
     - 139.7 / 184.7 / 45.0
   * - mean late insertion at SS (ps)
     - 246.3
     - 248.8
   * - setup WNS, func, SS (ps)
     - +28.3
     - +25.9
   * - hold WNS, func, FF / SS (ps)
     - +15.7 / +39.4
     - +15.3 / +32.0
   * - clock skew, port skew (ps)
     - 57.5, 38.8
     - 42.0, 29.3
   * - clock slew at TT (ps)
     - 40.0
     - 40.0
   * - router markers, DRC
     - 0, clean
     - 0, clean

The worst setup path is the same in both runs, from ``tile_out_ready`` into ``u_tile_port.fifo[1][58]``. Port budgets
count from the mean register arrival, which rose by 2.3 ps, so that input lost as much.

Sign-off
--------

The first sign-off of S5 (a copy of the configuration pointed at ``build/flow/slice_r2``, not recorded) passed every
check of function, timing and layout and failed on two items of the sdc check. It was the first run on constraints
that gave the scan ports no outside delay in func, and the sign-off refuses a budget of 0::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: [0, 0] ns against the mean clock arrival at SS (max above 0)

The scan ports now take 10% of the period outside in func (``scan_out`` is defined only while ``scan_en`` is high), and
45% in shift and in the layout flow, so the layout is unchanged. With S5's files installed in ``build/flow/slice``,
``signoff run signoff/mulberry_slice.toml --record`` gave::

    SIGNOFF PASS mulberry_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +25.9 ps at SS and hold +15.3 ps at FF, as in the table.

Rebuild from the committed files
--------------------------------

On a new machine with an empty build directory, ``make slice-handoff slice-gds`` rebuilt the slice from synthesis
through the clock window stage, the ECO, GDS and the views on eight threads (``CPUS=0-7``), in 110 minutes beside the
final slice's chain. The window stage read 228.3 to 289.3 ps in its first round and ended at 237.0 to 280.9 ps after
three swaps. ``make slice-signoff`` then gave SIGNOFF PASS with the 16 recorded figures of S5 unchanged in
``runs/signoff.csv`` (setup +25.9 ps at SS, hold +15.3 ps at FF, 257,901 um of wire, 95.7 mW), so the chain in the
Makefile reproduces S5.

Not checked
-----------

- The top was not rebuilt on the new slice views. Each pin's insertion moved by -8.5 to +10.3 ps at SS.
- The final revision builds its own tree through ``eco/final``, which has no such stage, so its window was not read.
- Of the project's own checks only the slice's scan shift was run on S5, and it passed (4 chains of 1,140 flops).
  The others read the top's netlists and were not run.
- Paths through the SRAMs rest on their typical-only timing views, so those figures are estimates.
