H1: hold buffers by the path that they fix
==========================================

Every level of Mulberry-EZ closes hold with buffers from ``repair_timing -hold``, which the flow runs at several
stages with a margin of its own at each. The signed-off databases hold 9,204 of them in each base slice (S5), 9,172
in each final slice (F4), 4,952 in the base top (T11) and 5,225 in the final top (FT6), so the block carries 41,768
in the base revision and 41,913 in the final one. Run H1 counts them by the hold path that each one fixes, on those
four databases as they stand. No layout, script of the flow or constraint changed.

Hold repair in the flow
-----------------------

Hold repair always runs with the slow and fast corners in one session, in the layout mode ``flow`` (scan enable
and test mode free), and names each cell that it inserts ``hold<N>``. The slice's dont-use list (``*xp*``) bars
the HB delay cells, so its buffers are all BUFx2 and a few BUFx3. The top's tree stage frees the HB cells for its
own repair alone, and from the second ECO round on BUFx2 and BUFx3 serve hold repair alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Margin (ps)
     - Other settings
     - Buffers in the signed-off database
   * - slice
     - tree (``slice_cts.tcl``)
     - 10
     - placement parasitics
     - S5 3,622, F4 3,670
   * - slice
     - global route (``slice_grt.tcl``)
     - 25
     - global-route parasitics
     - S5 5,568, F4 5,481
   * - slice
     - ECO (``slice_eco.tcl``, final ``eco/final/slice_eco.tcl``)
     - 15
     - extracted wires
     - S5 14, F4 21
   * - top
     - tree (``top_cts.tcl``)
     - 15
     - HB cells freed, at most 50% more buffers
     - 3,654
   * - top
     - ECO rounds 1 to 3
     - 15
     - at most 30%, 10% and 5% more buffers; rounds 2 and 3 set the slices' early derate to 0.95, the SDC's own
     - 904, 48, 15
   * - top
     - ECO rounds 4 and 6
     - 10
     - core_clk inputs 10 ps more hold requirement; nets with less than 60 ps of setup slack held (round 6 also
       input paths under 120 ps); slices' early derate 0.90 in round 6
     - 92, 239
   * - final top
     - ECO (``eco/final/top_eco.tcl``)
     - 10
     - as round 6
     - 273

Rounds 3 and 4 took five buffers off setup paths. The stage of a buffer is the first stage database that holds
its name. The stage logs' own count (``RSZ-0032 Inserted N hold buffers``) is the databases' at the slices' tree
and ECO stages, in the top's rounds 1, 4 and 6 and in the final top's ECO. It reads fewer elsewhere: 73 at S5's
global route (F4: 68) where 5,568 (5,481) appeared, 179 at the top's tree stage where 3,654 appeared, and 22 and
13 in rounds 2 and 3 where 48 and 15 appeared. Counts of hold buffers should therefore be taken from a database.

Method
------

``make hold-buffers`` (``scripts/hold_buffers.tcl``, ``flow/hold_buffers.mk``) reads each database with the FF
views, the SPEF of its recorded sign-off run and its level's SDC, one session a mode (``func`` and ``shift``), as
sign-off times hold. The tops read the slice's fast view, as sign-off does. The sequential views are copies with
the clock gates' GCLK arc unconditioned, the same edit as sign-off's own copies (checked byte for byte), because
otherwise no gated register has a clock in shift mode. Every session reproduces its sign-off's worst hold slack at
FF in both modes: +15.3, +10.2, +7.7 and +9.7 ps. Every pin that a chain drives directly (5,384 in S5, 5,887 in F4,
5,020 in T11 and 5,447 in FT6) reads the same start and the same hold slack as sign-off's own endpoint list of the
same mode at FF, within 0.05 ps. That comparison is not part of the target.

Each chain is followed from its first buffer through further hold buffers to the pins that it drives. A pin of a
flop, SRAM, clock gate, slice or port is the endpoint. A chain that ends on a logic gate is given the endpoint of
the worst hold path through that gate. The worst hold path into each endpoint gives its start, the launch clock
arrival (at the start register's clock pin, or the reference register's for an input port) and the capture clock
arrival. The classes are:

- scan shift: a flop's Q or QN into a scan flop's SI;
- SRAM inputs: any pin of an SRAM;
- input ports: a path that starts at an input port (other than into an SRAM);
- flop to flop: a flop into a D pin;
- other: slice outputs into the top's flops, clock gate enables, scan enables and single leftovers.

A buffer whose chain drives endpoints of more than one class is counted as mixed. The chain delay is the arrival at
the driven pin less that at the chain's input. A chain is counted spare where every endpoint that it drives would
keep 10 ps of hold slack at FF without it.

Each target runs both modes on one thread. Side by side on three cores of a shared machine, S5 took 5.0 minutes,
F4 5.3, T11 22.2 and FT6 18.0, with at most 1.0 GB for a slice and 1.8 GB for a top.

Results
-------

The figures are from ``build/hold/*_func.rpt``. Times are at FF in ps, median with the range in parentheses, and
area is in um2. The shift sessions read the same classes and figures at every level, but for the leakage of one
SLVT buffer in each top.

Base slice, S5:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Launch clock
     - Capture clock
     - Hold slack
     - Chain delay
     - Area
     - Spare
   * - scan shift
     - 7,263
     - 4,379
     - 143.4 (130.5 to 169.5)
     - 165.4 (153.0 to 198.1)
     - 31.1 (15.9 to 54.0)
     - 17.0 (13.1 to 80.8)
     - 529.5
     - 2,190
   * - input ports
     - 1,259
     - 1,043
     - 143.7
     - 162.9 (154.6 to 178.8)
     - 44.8 (26.6 to 68.0)
     - 18.0 (10.7 to 59.6)
     - 91.8
     - 262
   * - SRAM inputs
     - 261
     - 312
     - 144.0 (140.7 to 161.5)
     - 171.1 (166.2 to 187.7)
     - 32.2 (16.8 to 59.0)
     - 25.3 (11.7 to 63.8)
     - 19.0
     - 20
   * - flop to flop
     - 59
     - 177
     - 142.5 (133.7 to 162.5)
     - 169.8 (157.2 to 198.1)
     - 35.8 (16.0 to 60.4)
     - 13.7 (10.9 to 58.3)
     - 4.3
     - 15
   * - mixed
     - 360
     -
     -
     -
     -
     -
     - 26.3
     - 0
   * - other (11 scan enables, 1 unconstrained pin)
     - 2
     - 12
     -
     -
     -
     -
     - 0.1
     - 0

Final slice, F4:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Launch clock
     - Capture clock
     - Hold slack
     - Chain delay
     - Area
     - Spare
   * - scan shift
     - 7,361
     - 4,786
     - 141.9 (135.0 to 154.2)
     - 165.0 (157.5 to 181.8)
     - 31.0 (15.3 to 50.7)
     - 16.9 (13.1 to 60.7)
     - 536.6
     - 2,392
   * - input ports
     - 930
     - 1,047
     - 143.5
     - 165.4 (159.7 to 179.1)
     - 29.2 (10.2 to 43.5)
     - 17.9 (10.7 to 47.7)
     - 67.8
     - 152
   * - SRAM inputs
     - 308
     - 355
     - 141.8 (137.2 to 150.2)
     - 171.2 (162.5 to 184.4)
     - 33.4 (16.5 to 106.3)
     - 22.7 (11.5 to 61.0)
     - 22.5
     - 21
   * - flop to flop
     - 128
     - 290
     - 143.3 (137.1 to 150.0)
     - 170.3 (159.8 to 181.1)
     - 33.1 (17.7 to 54.5)
     - 14.9 (10.5 to 47.0)
     - 9.3
     - 62
   * - mixed
     - 444
     -
     -
     -
     -
     -
     - 32.4
     - 0
   * - other (1 unconstrained pin)
     - 1
     - 1
     -
     -
     -
     -
     - 0.1
     - 0

Base top, T11, and final top, FT6 (medians as T11 / FT6 where they differ, ranges from T11):

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Launch clock
     - Capture clock
     - Hold slack
     - Chain delay
     - Area
     - Spare
   * - input ports
     - 2,089 / 2,111
     - 3,563 / 3,565
     - 281.2 / 278.8 (core_clk reference), 136 (ring_clk)
     - 331.7 / 331.2 (150.2 to 358.4)
     - 60.9 / 59.0 (12.0 to 136.5)
     - 54.4 (8.2 to 97.2)
     - 197.0 / 198.6
     - 308 / 282
   * - scan shift
     - 1,797 / 1,801
     - 1,793 / 1,797
     - 276.4 / 275.6 (129.6 to 308.5)
     - 322.5 / 321.3 (148.2 to 359.9)
     - 51.4 (11.1 to 97.4)
     - 38.7 (13.1 to 117.8)
     - 172.0 / 172.3
     - 1,291 / 1,286
   * - SRAM inputs
     - 444
     - 268
     - 296.9 / 296.1 (286.9 to 311.9)
     - 345.8 / 344.9 (329.1 to 345.8)
     - 34.3 (16.6 to 99.8)
     - 37.7 (10.6 to 72.2)
     - 38.6
     - 12 / 12
   * - flop to flop
     - 411
     - 399
     - 272.2 / 269.7 (131.8 to 302.2)
     - 325.4 / 322.4 (160.6 to 357.8)
     - 44.6 / 44.0 (13.4 to 110.9)
     - 38.9 (10.4 to 61.9)
     - 37.1
     - 6 / 6
   * - other: slice outputs
     - 174 / 421
     - 174 / 596
     - 143.0 / 142.3 (slice clock pin)
     - 325.8 / 322.2 (316.8 to 332.5)
     - 54.0 / 31.8 (20.2 to 92.9)
     - 38.2 / 32.1 (13.8 to 64.1)
     - 15.8 / 33.8
     - 153 / 139
   * - other: clock gate enables, scan enables, one unconstrained pin
     - 4
     - 18
     -
     -
     -
     -
     - 0.3
     - 0
   * - mixed
     - 33
     -
     -
     -
     -
     -
     - 3.2
     - 0

The top's masters: HB4xp67 (RVT) 3,521 in both tops, all from the tree stage, BUFx2 (RVT) 1,422 in T11 and 1,695
in FT6 from the ECO rounds, and 9 SLVT buffers that later setup repair resized. By class, the tree stage's HB cells
carry 1,406 of the scan shift buffers and 1,522 of the input port buffers. At the top, the input ports' endpoints
are nearly all top flops' D pins. The slice outputs' launch is the slice's clock pin, and the slice's own insertion
(about 140 to 185 ps at FF) lies inside the view's arc, so their capture less launch is not a skew. FT6's ECO put
247 of its 273 buffers on slice outputs, where F4's views changed the arcs.

A few lines of the reports::

    S5 func: 9204 hold buffers in 5136 chains, 5923 endpoints
    class scan shift
      endpoint kinds {scan from flop} 4379
      capture less launch -2.0 / 22.1 / 54.8
      buffers in spare chains, 10 ps kept, 2190
      stages grt 4540 cts 2719 eco 4
    FT6 func: 5225 hold buffers in 4423 chains, 6643 endpoints
    class other: slice outputs
      masters BUFx2_ASAP7_75t_R 316 HB4xp67_ASAP7_75t_R 105
      stages final_eco 247 cts 105 eco 43 eco6 19 eco2 4 eco3 3

Reading
-------

- The slice's hold buffers are scan shift buffers above all: 79% of S5's and 80% of F4's, on 96% of the slice's
  4,560 scan flops in S5. Consecutive flops of a chain hang on different leaves, with the capture clock a median
  22 ps after the launch at FF, so Q to SI is short of the margin. The slice's chains are stitched on the placed
  database in serpentine bands by location and never again by clock leaf. The top's chains are stitched again leaf
  by leaf after its tree since run T6, which cut T5's 10,181 top hold buffers to 4,168.
- The global-route stage's 25 ps margin inserted 5,568 of S5's 9,204 buffers, 4,540 of them scan shift. The scan
  shift endpoints now sit at a median 31 ps of hold slack at FF, twice sign-off's worst, and 2,190 of their
  buffers are in chains that could go with 10 ps kept, in both modes.
- Input ports are the slice's second class, and 1,009 of the 1,246 pins that their chains drive are ``quad_data``
  into the eight input buffer entries, which the port writes straight from the pin. Their budget is 0 ps of
  minimum input delay from the mean register arrival, so every input is short by the capture register's lateness,
  where a real path from the top has the top register's clock-to-output and wire ahead of it. At the top the lane
  buffers' entries take 3,496 of the class's 4,021 pins in the same way, with the ``core_clk`` inputs' 10 ps more
  hold requirement for the flat block.
- At the top a scan shift chain is a median 38.7 ps at FF and mostly one HB4xp67, where one BUFx2 gives about
  13 ps, so a top endpoint takes about one cell and a slice endpoint 1.7. The slice's dont-use list keeps the HB
  cells out.
- Leakage is negligible: 400 nW of hold buffers in each S5 (316 nW of it scan shift) and 208 nW in T11 at FF, from
  the FF views. The scan shift buffers load the Q and QN nets, which toggle in functional mode too, so they cost
  dynamic power in every mode. That was not measured.
- Area: 671 um2 of hold buffers in each S5 (about 15% of the 4,387 um2 of logic cells recorded for S4's layout) and
  669 um2 in F4, 464 um2 in T11 and 484 um2 in FT6, about 3,150 um2 for the whole block in either revision.

Recovery after this release can only come with a new layout or an ECO with its own sign-off, since the release's
databases are frozen. The largest items are the slice's scan chains restitched by leaf after its tree, a smaller
margin at the slice's global-route stage, and HB cells freed for the slice's hold repair. The spare-chain counts
(2,487 in S5, 2,627 in F4, 1,770 in T11 and 1,725 in FT6) are candidates only.

Not checked
-----------

- Hold was read at FF alone. The spare chains are not re-timed at SS and TT, nor in the flat block, whose func
  hold at FF is +2.3 ps in T11 against the top's +7.7 ps alone (own flat timing check), and the estimate ignores
  the lighter load and the wire that a removed chain leaves. No chain was taken out to confirm it.
- Dynamic power of the hold buffers under the workload's activity was not measured.
- Paths into and out of the SRAMs rest on their typical-only views, so those figures are estimates.
