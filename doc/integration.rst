Mulberry-EZ integration notes
=============================

Mulberry-EZ (``mulberry_ez``) is handed to chip integration as a hard block of 241.758 x 383.778 um with the hardened
slice ``mulberry_slice`` placed four times inside. The quad lanes from the rasterizer enter on the north edge, the
visible-quad lanes to shader launch leave on the south edge, L2 is on the east edge, and the register ring, clocks,
resets and scan are on the west edge. Ports, formats, registers and reset behaviour are specified in "Mulberry-EZ
interface". These notes give what the chip around the block must provide and what it can expect at the pins.

Every figure names the run that made it (the run table is ``runs/index.rst``). The slice figures of the base revision
come from run S5, which is signed off. The base top as handed off is run T11, which is T8b's rebuild with six ECO
rounds (run records "T9 and T10: more ECO rounds on T8b's routed database" and "T11 and FT6: the top's registers into
the slices' sink window"). Its recorded sign-off passes every check (setup +20.7 ps at SS, hold +7.7 ps at FF, clock
slew 55.1 ps at TT) and gives SIGNOFF PASS in run T11r, which records the four-lane in-phase rate with no bound
(``runs/r20_signoff_release.rst``); FT6's sign-off, run FT6r, passes too. The project's flat timing check passes
on T11 in both modes at every corner. The top's pin and clock figures below are read from T11's hand-off views and
from the project's own checks on T11. The final revision's slice figures come from run F4 and its top's from run FT6
(``runs/r13_final_slice.rst``, ``runs/r19_top_sink_window.rst``).
Figures that pass through an SRAM rest on the SRAMs' typical-only Liberty views and are marked as estimates.

Revisions
---------

The final revision adds D24S8 stencil inside the slices and changes no port, no ring address and no top-level logic.
Its slice takes its outline, pins and SRAM places from the base slice's database, and its pin report is the same as
the base slice's line for line. The final top (run FT6) is an ECO on T11's final database. The final slice's abstract
equals the base slice's, so the outline, pins, macro places and routes carry over, and the final slice's views time
the top again. What the chip sees differently is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Base (D24)
     - Final (D24S8)
   * - ``quad_data`` bit 157 of each lane (``facing``)
     - registered at the top and ignored by the slices
     - selects the front or back stencil state of a pass-1 quad
   * - depth words stored to L2, bits ``[31:24]``
     - written as zero by every quad write and clear
     - the stencil byte; a clear writes ``CLEAR_VALUE[31:24]``, and with stencil off a quad write keeps the stored byte
   * - slice registers ``STENCIL_CTRL`` (``0x01``) and ``STENCIL_REF`` (``0x02``)
     - read as zero, writes ignored
     - read and write; a write sets the slice's ``STATUS[0]``
   * - timing views, netlist, SPEF
     - from runs S5 and T11
     - from runs F4 and FT6
   * - port budgets and clock targets
     - as below
     - the same

Pins
----

Pins are counted from the final databases by the hand-off target (``pins.rpt``). Both layers of a pair carry the same
kind of signal, split by bit.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Layers
     - Pins
   * - top (T11)
     - north
     - ``quad_valid``, ``quad_data``, ``quad_ready``
     - M5, M7
     - 326 + 326
   * - top (T11)
     - south
     - ``vis_valid``, ``vis_data``, ``vis_ready``
     - M5, M7
     - 124 + 124
   * - top (T11)
     - east
     - ``l2_req_*``, ``l2_rsp_*``
     - M4, M6
     - 275 + 274
   * - top (T11)
     - west
     - clocks, resets, ring, ``ring_node``, scan, test controls
     - M4, M6
     - 79 + 79
   * - top (T11)
     - over the whole block
     - ``VDD``, ``VSS``
     - M9
     - 47 straps each
   * - slice (S5)
     - north
     - quad port
     - M5
     - 163
   * - slice (S5)
     - south
     - visible-quad port
     - M5
     - 62
   * - slice (S5)
     - east, southern 72 um
     - tile port
     - M4, M6
     - 100 + 99
   * - slice (S5)
     - west
     - ring segment, ``core_clk``, ``core_rst_n``, ``slice_index``, scan, test controls
     - M4, M6
     - 60 + 60
   * - slice (S5)
     - over the whole slice
     - ``VDD``, ``VSS``
     - M6
     - 30 straps each

The slice's ``core_clk`` pin is on M6 at the middle of its west edge (0, 80.464 um), the same point on all four
copies. The top's ``core_clk`` is on M4 and ``ring_clk`` on M6, both on the west edge.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers
     - Use inside the outline
   * - M1 to M6
     - slice signals and power, top signals outside the slices
   * - M7
     - top signals over the slices, power straps onto the slices' M6 pins
   * - M8, M9
     - power mesh, supply pins on M9

The LEF abstract of each level blocks every layer that the level uses over the whole outline (M1 to M9 for the top,
M1 to M6 for the slice). The chip routes no signal over the block. Its supply connects to the M9 pin straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Relation
   * - core
     - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - asynchronous to ``ring_clk``
   * - ring
     - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``core_clk``

- Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in both modes. Clock jitter must fit in them.
- Both clocks must run whenever a reset is applied.
- Timing uses 5% OCV on cells and nets and 10% on the SRAMs.

Insertion delay
~~~~~~~~~~~~~~~

The specification caps the insertion delay from the block's ``core_clk`` pin to any flop or SRAM at 595 ps, with
skew at most 100 ps, because the rasterizer's and shader launch's port flops are balanced to it. Those neighbours'
port flops are balanced to the arrival at the block's own port registers, which the hand-off gives port by port and
corner by corner. The port budgets count from the mean arrival at the block's registers, so whatever skew is left
between a neighbour's flop and that mean must fit in the uncertainty.

The hand-off reports give the arrival at every clock pin, measured from the block pin with an ideal edge, early and
late with the derates, in one session per corner. The summary below is read from them.

.. list-table::
   :header-rows: 1

   * - Sinks (run)
     - SS late, ps
     - TT late, ps
     - FF late, ps
   * - slice, 4,560 flops and 24 SRAM clock pins (S5)
     - 237.3 to 281.4, mean 248.8
     - 175.1 to 219.1, mean 187.1
     - 139.7 to 184.7, mean 152.3
   * - slice, final revision, 4,960 flops and 24 SRAM clock pins (F4)
     - 239.2 to 279.4, mean 251.5
     - 177.7 to 206.9, mean 187.3
     - 141.7 to 168.6, mean 151.0
   * - top's own ``core_clk`` sinks, 12,267 flops and 2 SRAMs (T11)
     - 462.1 to 535.8, mean 502.8
     - 352.0 to 419.7, mean 386.3
     - 290.2 to 355.0, mean 321.1
   * - slice clock pins ``u_slice_0`` to ``u_slice_3`` (T11)
     - 242.9 to 244.1
     - 184.1 to 191.4
     - 151.0 to 162.1
   * - top's ``ring_clk`` sinks, 792 flops (T11)
     - 226.5 to 256.0
     - 173.3 to 194.1
     - 143.8 to 160.3
   * - top's own ``core_clk`` sinks, final revision, 12,267 flops and 2 SRAMs (FT6)
     - 460.9 to 534.9, mean 501.1
     - 352.0 to 418.6, mean 385.0
     - 290.1 to 354.1, mean 320.0
   * - slice clock pins, final revision (FT6)
     - 238.2 to 243.5
     - 184.0 to 188.8
     - 150.9 to 158.2

A slice register's insertion in the block is its slice's pin arrival plus its own insertion inside the slice. With
T11 on the S5 slices this comes to 480.2 ps (242.9 + 237.3) to 525.5 ps (244.1 + 281.4) at SS, and with FT6 on the
F4 slices to 477.4 ps (238.2 + 239.2) to 522.9 ps (243.5 + 279.4). All of the top's own
``core_clk`` sinks are inside the 595 ps limit at SS. The earliest is a register of the top's register block
(``u_top_registers.packet[34]``, 462.1 ps), and the latest is the distributor's ``send_entry[107]`` (535.8 ps).

.. list-table::
   :header-rows: 1

   * - Top's own ``core_clk`` sinks on T11, SS late arrival, ps
     - Sinks
   * - 460 to 470
     - 47
   * - 470 to 480
     - 1,149
   * - 480 to 490
     - 1,480
   * - 490 to 500
     - 2,456
   * - 500 to 510
     - 2,872
   * - 510 to 520
     - 2,156
   * - 520 to 530
     - 1,986
   * - 530 to 540
     - 123

The bins at TT and FF are in ``runs/handoff/base_top_histogram.txt``.

These figures come from sessions of one level each. The project's clock tree check reads both levels' netlists and
parasitics in one session per corner, with the SDC's port driver, and reads later than the single-level views. On
T11 it puts the 30,605 ``core_clk`` sinks of the flat block inside both limits and inside the design budgets of
560 ps and 90 ps at every corner; the latest is ``u_distributor.send_entry[107]`` at SS and
``u_tile_engine.stage_read_pointer[20]`` at TT and FF. It reads the four slice clock pins at 254.6 to 255.7 ps at SS,
and 522 of the top's sinks more than 30 ps from the slices' mean sink arrival (507.3 ps), where the design budget
allows none; FT6 reads 546.1 ps, 74.1 ps and 253 sinks.

.. list-table::
   :header-rows: 1

   * - Flat block, ``core_clk`` (T11, clock tree check)
     - SS, ps
     - TT, ps
     - FF, ps
   * - insertion
     - 473.3 to 547.0
     - 359.0 to 426.8
     - 295.3 to 360.2
   * - skew
     - 73.7
     - 67.7
     - 64.8

On T11 the ``ring_clk`` sinks form a single group, with the ring port registers at its early end. The clock tree
check holds ``ring_clk`` to the same 100 ps of skew and passes with 29.5 ps at SS, 20.8 ps at TT and 16.5 ps at FF
(flat insertion 236.8 to 266.2 ps at SS). The ring port registers lie within 14.3 ps of the mean ``ring_clk``
arrival at SS, against the sign-off's limit of 500 ps on the ring.

.. list-table::
   :header-rows: 1

   * - Port registers on T11, late arrival
     - SS, ps
     - TT, ps
     - FF, ps
   * - quad lanes (``quad_*``)
     - 478.0 to 533.8
     - 364.5 to 410.7
     - 299.3 to 342.6
   * - visible-quad lanes (``vis_*``)
     - 488.5 to 505.4
     - 377.6 to 393.7
     - 315.3 to 330.8
   * - L2 (``l2_*``)
     - 489.2 to 532.6
     - 377.1 to 418.1
     - 313.8 to 353.2
   * - register ring (``ring_in_*``, ``ring_out_*``)
     - 226.5 to 238.9
     - 173.3 to 185.8
     - 143.8 to 156.9

Each range is taken over the ports of the interface, using the latest register of each port. Early arrival goes
down to 317.5 ps at SS on ``quad_valid``, because it also drives the enables of the lane buffers' clock gates. The
sign-off measures every port register against the mean arrival at the block's registers. On T11 the 6,364
``core_clk`` port registers lie within 34.8 ps of it at SS, 31.3 ps at TT and 31.1 ps at FF, against the sign-off's
limit of 58.8 ps (5% of the period). The farthest is ``u_distributor.g_lane[2].u_buffer.g_entry[4].value[10]`` at SS
and ``u_tile_engine.response_data[151]`` at TT and FF.

Port budgets
------------

Every budget is the part of the period used outside the block, counted from the mean clock arrival at the block's own
registers, as the specification states it. Minimum delays are 0. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs carry 4 fF in both modes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - quad lanes
     - ``quad_valid``, ``quad_data`` in, ``quad_ready`` out
     - ``core_clk``
     - 530 ps
     - 530 ps
   * - visible-quad lanes
     - ``vis_valid``, ``vis_data`` out, ``vis_ready`` in
     - ``core_clk``
     - 590 ps
     - 590 ps
   * - L2
     - ``l2_req_*``, ``l2_rsp_credit`` out, ``l2_req_credit``, ``l2_rsp_valid``, ``l2_rsp_data`` in
     - ``core_clk``
     - 650 ps
     - 650 ps
   * - register ring
     - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - scan, chains 0 to 18
     - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - 118 ps
     - 4.5 ns
   * - scan, chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - 1 ns
     - 4.5 ns
   * - resets and strap
     - ``core_rst_n``, ``ring_node`` (``core_clk``), ``ring_rst_n`` (``ring_clk``)
     - own domain
     - 1,176 ps from the pin
     - 1,176 ps from the pin
   * - test controls
     - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

- ``scan_out`` is defined only while ``scan_en`` is high and is not sampled in ``func``, so there the scan ports take
  10% of the period outside. The slices' chains pass through the block, and their last register and wire then have
  90% of the period.
- The reset pins and ``ring_node`` enter through synchronizers or a strap register, so they are bounded by 1,176 ps
  from the pin, with no hold check and no clock latency counted.
- The written SDC of each mode gives every input and output delay against the clock pin of one named register, the
  one nearest the mean arrival at every corner (``-reference_pin``). Its last lines give that register's arrival
  and the mean at SS, TT and FF, each the average of early and late. On T11 in ``func`` the mean ``core_clk``
  arrival is 477.2 ps at SS, 365.6 ps at TT and 303.7 ps at FF, and the mean ``ring_clk`` arrival 236.1 ps at SS,
  with the port driver counted.

The slice is handed off as well. Its own constraints give 45% of the period outside on every port except
``core_clk`` (529 ps in ``func``, 4.5 ns in ``shift``). Its scan ports take 10% of the period (118 ps) in ``func``.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are synchronized inside, so they need no relation to the clocks. Their shortest
pulse, the edges on which each domain is in reset, the ports that it stops meanwhile and the rise of ``quad_ready``
after a core reset are given in the interface ("Resets").

- The slices take a registered synchronous ``core_rst_n`` from the top, so a slice used elsewhere needs the same.

L2 link
-------

The L2 side must follow ``core_rst_n``. While it is asserted, the L2 side must:

- hold its request credit count and its response credit count at their reset values (16 and 16);
- send no response;
- discard every read that is outstanding.

No response to a read issued before the reset may arrive after it is released. L2 must serve the block's requests in
issue order, so responses return in the order of their reads and a read after a write to the same beat returns the
written data. The link protocol is in the interface ("L2 link").

Register ring
-------------

- ``ring_node`` is the block's 6-bit node number. It must be tied to a constant, and every node on one ring needs its
  own number. Packets for other nodes pass through unchanged.
- Packets enter with no back-pressure, at most one per ``ring_clk`` cycle, and leave in order within 12 ``ring_clk``
  cycles.
- What a core or ring reset does to packets inside the block is given in the interface ("Resets").

Quad lane sender rules
----------------------

The rasterizer must keep two rules besides the tile sequence of the interface ("Quad lanes"):

- every lane carries every tile command, and all four lanes carry the commands in one common order;
- within one pass of one tile, every quad at one position (``quad_x``, ``quad_y``) is sent on the same lane.

A sender that breaks the first rule can deadlock the lanes. One that breaks the second gets an arbitrary depth order
at that position. The testbench asserts both at the ports.

Scan and test controls
----------------------

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
     - Length
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - ``core_clk``
     - slice ``k`` (k = 0 to 3), four chains each
     - 1,140 each (S5), 1,240 each in the final revision
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``core_clk``
     - the top's core-domain registers
     - 4,089 each (T11)
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - the top's ring-domain registers
     - 792 (T11)

- ``scan_en`` and ``test_mode`` are 0 in functional operation and both 1 for scan shift, which runs at 100 MHz on
  both clocks. The constraints hold them constant in each mode, so the tester changes them only while the clocks are
  stopped.
- Clock gates open on ``scan_en``, so every register shifts.
- The project's scan shift check passed through all 20 chains and 31,299 scan flops of the block on run T11 (longest
  4,089). On chains 16 to 18, ``scan_out`` gives the complement of the bit shifted in.

Power
-----

- The top's supply pins are its M9 straps, 1.9 um wide every 5 um, 47 for each of ``VDD`` and ``VSS``. The M8 straps
  below them have the same width and pitch, and M7 straps land on the slices' M6 pins, so the slices need no chip
  connection.
- The block is fed through a flip-chip bump array on M9 with 16 um pads at a 50 um pitch per rail, in a checkerboard
  whose first ``VDD`` pad is centred at (23.08, 16.6) um and first ``VSS`` pad at (51.08, 41.6) um. The chip's bump
  plan must place both arrays over the whole outline, because the IR figures below count from these pads.
- Static IR drop is at most 3% per rail at TT, 2.25% in the top and 0.75% in the slices, because the drops of the two
  levels add. The drop in the package and the bumps is outside it.

.. list-table::
   :header-rows: 1

   * - Figure, at TT from the bench workload
     - Value
     - Run
   * - slice IR drop, ``VDD``
     - 0.366% (2.56 mV), estimate
     - S5
   * - slice power
     - 95.7 mW, estimate
     - S5
   * - top IR drop, ``VDD`` / ``VSS``, base top as handed off
     - 2.003% (14.0 mV) / 1.344%, estimate
     - T11
   * - block power, base top as handed off
     - 405.4 mW, estimate
     - T11
   * - top IR drop, ``VDD`` / ``VSS``, final revision
     - 2.013% (14.1 mV) / 1.351%, estimate
     - FT6
   * - block power, final revision
     - 407.3 mW, estimate
     - FT6

Power and IR drop count every SRAM at 2 mW on top of its typical-only Liberty power, so they are estimates. The final
slice's own power (96.2 mW) and drop (0.366%) come from run F4.

Hand-off views
--------------

``make handoff`` builds the views of both revisions and both levels from their final routed databases into
``build/handoff/REVISION/LEVEL`` (``make handoff-base-top`` and the like for one of them). It follows the flow's own
dependencies, so a stale database is rebuilt first.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.gds``
     - the level's final GDS; the top's merges the slice's, and the SRAMs are their abstracts' pins
   * - ``NAME.lef``
     - abstract with signal pins, ``VDD`` and ``VSS`` pins and every used layer blocked by layer
   * - ``NAME.v``
     - gate netlist without taps, fill and decaps
   * - ``NAME_ss.lib``, ``_tt``, ``_ff``
     - timing model, each written in a session with only that corner's libraries, from the ``func`` constraints
       without a port driver; the top reads the slice by its own views of that corner
   * - ``NAME_ss.spef``, ``_tt``, ``_ff``
     - the same file at every corner, extracted once from the final database, since the kit has one set of
       extraction rules
   * - ``NAME_func.sdc``, ``_shift``
     - the constraints of each mode read on the final database with its parasitics and written out with every figure
       resolved; the target fails if the file sources a file or names a path of the machine
   * - ``pins.rpt``
     - every pin with its edge, layer and centre, and the counts by edge and layer
   * - ``insertion_ports_ss.rpt``, ``_tt``, ``_ff``
     - for every data port, the clock pins that capture or launch it and their earliest early and latest late arrival
   * - ``insertion_clock_pins_*.rpt``
     - every SRAM clock pin and, at the top, every slice clock pin
   * - ``insertion_sinks_*.rpt``, ``insertion_histogram.rpt``
     - every sink, and its late arrival in 10 ps bins by clock at SS, TT and FF

A port that goes straight to a slice (the slices' scan chains) is listed against the slice's clock pin, and the
slice's own report adds its insertion inside. Ports held constant in a mode, and the final revision's unread bit in
the base slice, are listed as having no register. The arrivals depend on the clocks alone, so the reports are written
in ``func``.

The views of the base slice (S5) were built earlier, those of the final slice (run F4) with ``make
handoff-final-slice``, and those of the base top (run T11) and the final top (run FT6) with ``make handoff-base-top
handoff-final-top``; excerpts are kept in ``runs/handoff`` (``make handoff-excerpts`` writes the tops'). In T11's
views the slice clock pins arrive at 242.9 to 244.1 ps late at SS and the staging SRAMs' at 502.5 and 518.5 ps.
