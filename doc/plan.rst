Mulberry-EZ plan
================

Mulberry-EZ is the early depth and visibility-buffer unit behind one raster engine of the GPU. It takes up to four
quads per clock, tests them against 32x32 depth tiles held in SRAM, and sends the quads that win to shader launch.
Every frame is drawn twice. Pass 1 writes the depth and primitive ID of each sample that passes the depth test, and
pass 2 passes a sample only where both its depth and its ID equal the stored pair. The block is built in ASAP7 for
850 MHz at the SS corner (0.63 V, 100 C).

Ports, formats, registers, the tile layout in L2 and the behaviour at reset are fixed in "Mulberry-EZ interface".

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimate
   * - top
     - ``mulberry_ez``
     - 1
     - 15,000 cells in the specification, 37,000 synthesized at RTL freeze ("Top by unit"), 2 SRAMs
   * - slice (hardened)
     - ``mulberry_slice``
     - 4, ``u_slice_0`` to ``u_slice_3``
     - 25,000 cells (27,000 in the final revision), 16 SRAMs

The specification gives about 115,000 cells and 66 SRAMs for the whole block as placed. The routed block of runs S4
and T5 holds 198,885 logic cells and 66 SRAMs ("Routed sizes" below), because the top's own storage was left out of
its estimate and the layout flows add about 66,000 cells of buffers and repair. Slice 0 is
placed north-west, 1 north-east, 2 south-west and 3 south-east, so tiles that are neighbours on screen go to
neighbouring slices. Each level has its own sign-off configuration (``signoff/mulberry_ez.toml`` and
``signoff/mulberry_slice.toml``).

We deliver two revisions. The base revision has D24 depth. The final revision adds D24S8 stencil, about 8% more slice
logic, and is made as a late change on the frozen base database. Both share every port, ring address, outline, pin
and macro position.

Data flow
---------

- Four quad lanes enter on the north edge. Each lane writes its eight-entry lane buffer straight from the pin.
  ``quad_ready`` is a flop that is set when the buffer will not be full after this cycle.
- The distributor looks into all eight entries of every lane, matches lanes to slices each cycle and sends at most one
  item to each slice. It keeps a credit counter per slice, holds the command barrier, and drives each slice's quad
  port from a register in the north band.
- The four slices test the quads and return visible quads.
- The merge holds four entries for each slice and steers them onto the four visible-quad lanes through a 4x4
  crossbar with rotating priority. Each lane ends in a two-entry output skid whose output register drives
  ``vis_valid`` and ``vis_data``, so ``vis_ready`` meets only flops.
- The tile load/store engine in the east band serves the slices' tile ports. It has a pack and an unpack register
  per slice, an arbiter that gives the slices turns on L2, the two staging SRAMs, both L2 credit counters and the L2
  port registers.
- The register ring enters and leaves on the west edge. It crosses into ``core_clk`` there, passes the top's own
  registers and then the slice segments in the order 0, 2, 1, 3.

Distributor
~~~~~~~~~~~

Each lane buffer offers one candidate per slice, its oldest entry for that slice. The match tries all 24
permutations of slices over lanes and scores each by the requests that it grants. Of those with the highest score,
the first at or after the last winner wins, so the winner is kept while it stays best. A maximal match, such as a
wavefront, can stop at three grants where four are possible (lane 0 {0}, lane 1 {0, 1}, lane 2 {1, 2}, lane 3
{2, 3}). Keeping the winner lets lanes that carry the same slices in phase drift apart until they serve different
slices. Every 16 cycles the search starts past the winner, so a request that a kept winner leaves out waits a
bounded time. Order is kept within each slice and each lane.

``quad_ready`` stays a flop, because the port has 530 ps outside. It is low only when the buffer will be full after
the edge and nothing leaves on it, so at one transfer a clock each lane looks ahead seven entries.

A command leaves for its slice when the candidate of that slice is the command on all four lanes and the slice has a
credit. It leaves with the header (command, ``tile_x``, ``tile_y``) of lane 0's candidate entry, so the lane buffers
need no second read port. Commands for several slices can leave in one cycle, beside quads for the other slices. The
command's depth and ID fields are replaced with the top's clear value, surface bases and pitch of that cycle, so the
tile's state travels with its begin.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - input buffer at the pin (8 entries), one ``quad_credit`` per entry that leaves
   * - S1
     - issue, position match against the quads in S2 and S3, fast-clear mark read, SRAM read addresses (depth
       always, ID in pass 2)
   * - S2
     - SRAM data or a forwarded word, 24-bit compare, function select, coverage merge into the result register,
       pass-2 match of depth and ID
   * - S3
     - depth and ID write in pass 1, mark clear, visible quad into the output queue in pass 2 (or straight into S4
       when the queue is empty)
   * - S4
     - output register at the pin, sent only with a merge credit

The same-address loop is S2 alone. The result register feeds the forwarding mux, the compare, the function select and
the merge, and returns to itself in one cycle. Forwarding is by quad position. A quad one behind another at the same
position is served from the S2 result register, and a quad two behind from the S3 write register, which holds the
result for one cycle after the RAM write. That quad reads on the edge that writes the row, and the read returns the
old word. A quad three behind reads the new word from the RAM. The tracker drives the select of this three-to-one
mux.

The tracker is a window count and a position match at S1 against the S2 and S3 writers, since only those two can
forward. It keeps no entries. A pass-2 quad waiting in the output queue carries its own position.
``IN_FLIGHT_QUADS`` is the number of quads that have issued at S1 and not retired. It sets the window count's limit and
the output queue's depth, so a quad never stalls after its SRAM read. A quad retires at S3 in pass 1, and in pass 2
when it leaves the output queue. The window is 12, the top of its range of 4 to 12 ("In-flight window").

Fast clear keeps two marks per quad and tile buffer. The depth-cleared mark is set by a begin with clear, and the
null-ID mark by every begin. The first write of a quad enables all four lanes. Depth takes the merged word, which
holds the clear or loaded value where no sample passed, and the lanes that did not pass get the null ID. Both marks
clear on that edge. A write is the first when the null-ID mark was set at S1 and no writer at the same position was
in S2 or S3.

Each tile buffer moves through free, loading, ready, rendering and storing, as the interface specifies ("Tile
buffers and commands"). The ID SRAM is single port, so at a pass change S1 holds the first pass-2 read until the last
pass-1 write has landed, which takes at most two cycles.

In the final revision the stencil test and its update ops follow the depth result in S2, with reference and masks in
the slice's ring segment.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Level
     - Count
     - Organisation
     - Use
   * - ``fakeregfile_128x64``
     - slice
     - 8
     - 128 x 64, one read and one write port, bit write mask
     - depth, one per tile buffer and sample lane
   * - ``fakeram7_256x32``
     - slice
     - 8
     - 256 x 32, single port
     - primitive IDs, one per tile buffer and sample lane
   * - ``fakeram_256x128``
     - top
     - 2
     - 256 x 128, single port
     - staging of L2 read beats

The RTL reaches them only through ``mulberry_depth_ram``, ``mulberry_id_ram`` and ``mulberry_stage_ram``.

Inside a slice the macro is chosen by tile buffer ``b`` and sample lane ``s``. With quad index
``q = 16*quad_y + quad_x``, the addresses are:

- depth: row ``q >> 1``, word ``q & 1`` at bits ``[32*(q & 1) +: 32]``, written with a half-word mask;
- ID: row ``q``.

Row ``r`` of the four depth macros of one buffer is therefore beat ``r`` of the depth tile as laid out in L2
("Tile layout in L2" in the interface), and a store or a load walks the rows in order. Beat ``r`` of the ID tile takes
rows ``2r`` and ``2r + 1`` of each ID macro.

The two staging macros share one address and form a single store of 256 rows of 256 bits. Each slice owns a region
of 64 beats. The four unpack registers take their beats from one source: the staging read, else a held register of
one beat, else the response register. A read beat goes straight to its slice's unpack register when that register
is free, nothing older of the same slice waits and the source is free. A beat that cannot, and is its slice's next,
waits in the held register and enters from there once the register and the source are free, so a beat that comes a
few cycles early, or meets a staged beat entering another slice's register, neither takes the staging port nor
enters late. Any other beat is staged. A read that refills an unpack register takes the single port first, and a
beat to be written waits meanwhile in the held register. When the held register is taken and another beat arrives,
a write goes first: the new beat's, when the held beat waits for its register and belongs to another slice, or else
the held beat's. A slice reads only while fewer than 32 of its beats lie between grant and unpack, so its region
never fills.

The response credits pace the beats, so that beats that L2 could send early wait in L2 rather than in staging. A
slice whose beats arrived together would otherwise keep every later beat in staging, each staged beat takes two
accesses of the single port, and three slices loading at once would need six accesses in four cycles. The first reads
of a load use the credits that L2 holds. A later read waits for its credit, which the block returns only when the
beat would reach its slice's unpack register as that register empties, one credit round trip later. The block
measures the round trip one credit at a time, from the credit to its response, and gives the first read of each load
that waits for a credit its credit at once, so that the measure follows a change of L2 between loads. While a
credit's response is out longer than the last measure and at most one slice loads, the measure follows its count, so
that a load does not wait on the round trip of the loads before it; one slice's early beats fit the staging port, and
with several slices loading the measure waits for the response. A beat that comes late, because its credit waited a
cycle behind another slice's or the round trip was longer than measured, leaves its slice's register empty for those
cycles once: the beats whose credits went back before it then come early by as much and wait in the held register,
so the slice does not lose a cycle on every later beat. When no granted read waits for a credit, the block returns
credits ahead of the reads, as many as the round trip has cycles and only while nothing is staged, so that a read
latency shorter than the round trip is not lengthened to it. While no load runs, every credit goes back.

A load reads only in its own slice's turn, which passes to the next slice every cycle, so its reads come at least four
cycles apart, and in that turn it goes ahead of every store. The other cycles go to the stores, and the first claim
among them passes to the slice after the one granted. A slice may send only when every slice that waited at its last
beat has sent since, so a slice gets at most every fourth beat while the others have beats to send, whatever the pace
of the request credits. A load beside stores therefore reads in every turn, and a store beside three loads takes its
own slice's turn. At a steady read latency each beat reaches the unpack register as it empties and bypasses staging,
and a load delivers one word a cycle. Staging is never on the store path, because a single-port stage there would
halve the store bandwidth.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Drives
   * - core
     - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - every datapath register, the slices, all SRAMs, the core side of the ring crossing
   * - ring
     - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the ring side of the ring crossing, the ring copy buffer

The two clocks are asynchronous. Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. Timing uses 5%
OCV on cells and nets and 10% on the SRAMs, whose Liberty views are typical only. Inside the block the ring runs on
``core_clk``, so the slices have a single clock.

Reset synchronization
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each passes a two-stage
``mulberry_reset_sync`` in its own domain, and every register behind it has a synchronous reset. The core
synchronizer sits in the west band. Its output is then registered once more near each user:

.. list-table::
   :header-rows: 1

   * - Copy
     - Resets
     - Gates
   * - north band
     - lane buffers and distributor
     - ``quad_ready``
   * - south band
     - merge and output skids
     - ``vis_valid``
   * - east band
     - tile engine
     - ``l2_req_valid``, ``l2_rsp_credit``
   * - west band
     - top registers
     - none
   * - one per slice
     - the slice (its ``core_rst_n``)
     - none
   * - ring domain
     - none
     - ``ring_out_valid``

The ring bridge uses both synchronizer outputs directly. A port register clears one edge after its band's copy rises,
so the handshake is also gated by the copy to keep a transfer from landing on that edge. A domain is therefore in
reset from the fourth rising edge after its pin falls up to and including the fourth after it rises, as the interface
states ("Resets"). ``mulberry_clock_gate`` ORs the synchronous reset into the gate enable, so a register behind a
closed gate is still reset.

Ring crossing
~~~~~~~~~~~~~

- Packets cross into ``core_clk`` through a four-entry asynchronous FIFO and back through an eight-entry one, both
  with Gray pointers through ``mulberry_sync``. Neither checks for full. The copy buffer below bounds the return
  FIFO, and the core side reads the forward FIFO every cycle.
- A reset of either domain freezes both sides of both FIFOs. Each side learns of the other's reset through a
  two-stage synchronizer and stops reading and writing. It then clears its own pointers only once it sees, through a
  second synchronizer, that the other side has frozen as well. No pointer is ever sampled while it jumps.
- The slices have no ``ring_node``. The top hides packets for other nodes and packets already served by giving them
  the top's segment, and restores the segment after slice 3 from an eight-entry queue. It also sets ``done`` on a
  broadcast write after slice 3.
- The ring domain keeps a copy of every packet that it hands to the core side until that packet comes back. When it
  sees the core side go into reset, it sends the outstanding copies out unchanged and in order, followed by every
  packet that arrives meanwhile, and drops whatever the core side still returns. A core reset therefore never loses
  a packet that was already inside the block.
- The copy buffer has 8 entries. A packet stays in it for about 6 ring cycles at most. That is 1 ring cycle to
  write, 18 core cycles (about 2.1 ring cycles) for pointer synchronization, the top segment and the four slice
  segments, and 3 ring cycles of pointer synchronization and read. At one packet per ring cycle this leaves 2
  entries of margin.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone must last until both sides have frozen and cleared their FIFO pointers. For a core reset
the longest chain is the core side waiting for the ring side's freeze:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - pin sampled by the core synchronizer
     - up to 1 ``core_clk``
   * - wait for a ``ring_clk`` edge
     - up to 1 ``ring_clk``
   * - core reset through the ring-side synchronizer, ring side freezes
     - 2 ``ring_clk``
   * - ring freeze register
     - 1 ``ring_clk``
   * - freeze through the core-side synchronizer
     - 2 ``core_clk``
   * - core side clears its pointers
     - 1 ``core_clk``

That is 4 ring cycles and 4 core cycles (4.7 ns), so under 5 ring cycles. A ring reset alone runs the mirror chain with
the same count. We require 8 ``ring_clk`` cycles (80 ns, 68 ``core_clk`` cycles) to leave margin. The same length
serves both pins, alone or together, with both clocks running.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``core_clk``
     - ``ring_clk``
   * - ``func``
     - 0
     - 0
     - 850 MHz
     - 100 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz

Each mode has its own constraints. ``scan_en`` and ``test_mode`` are held constant in each mode by case analysis.
The flow places and repairs in a third mode, ``flow``, in which both pins are free and timed from the pin with no
outside delay. This keeps repair off the scan enable fanout, which is static in both sign-off modes, and still gives
the shift paths hold repair (runs R2 and R3). Sign-off reads ``func`` and ``shift`` only.

Test
----

- The design has full scan with muxed scan flops. The flow swaps every flop to the kit's SDFH scan flop and stitches
  the chains by location with the project's own odb script, because the stock scan insertion fails on this kit.
- Each slice has four chains on its own ``scan_in[3:0]`` and ``scan_out[3:0]``, which the RTL declares. They reach
  the top pins ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` of slice ``k`` directly.
- The top has three ``core_clk`` chains on bits 16 to 18 and one ``ring_clk`` chain on bit 19. No chain crosses a
  clock domain, and no chain ends on the first stage of a synchronizer.
- Clock gates are the kit's integrated gate behind ``mulberry_clock_gate``, with the test enable on ``scan_en``, so
  every register shifts in ``shift``.
- Chain lengths are balanced within each level by the stitching script and reported in the run record.

Floorplan
---------

The top is a rectangle with the slices placed R0 in a 2x2 array. Plain 12 um channels between them carry only wires,
clock buffers and repeaters. Bands around the array hold the top's logic next to the pins that it serves.

::

                  north band 25 um: quad pins, lane buffers, distributor
        +--------+------------+------+------------+---------------------+
        |  west  |  slice 0   |      |  slice 1   |  east band 45 um    |
        |  band  |  82 x 162  | 12um |  82 x 162  |  tile engine        |
        |  15 um |            |      |            |  staging SRAM x2    |
        |        +------------+------+------------+  (16.72 x 84 each)  |
        |  ring  |        12 um channel           |  L2 pins            |
        |  CDC   +------------+------+------------+                     |
        |  clock |  slice 2   |      |  slice 3   |                     |
        |  reset |  82 x 162  |      |  82 x 162  |                     |
        +--------+------------+------+------------+---------------------+
                  south band 20 um: merge, output skids, visible-quad pins

The staging macros stand one above the other at the east side of the east band, level with the horizontal channel.
They are placed R0, so their pins face west toward the engine logic. The L2 pins are on M4 and M6, and only M6 passes
over the macros.

Slice
~~~~~

::

               north edge: quad port (M5)
        +----+---------------+----+----+---------------+----+
        | ID |               | ID | ID |               | ID |
        | D  |  lanes 0, 1   | D  | D  |  lanes 2, 3   | D  |
        | D  |  logic strip  | D  | D  |  logic strip  | D  |
        | ID |  ~20 um       | ID | ID |  ~20 um       | ID |
        +----+---------------+----+----+---------------+----+
               south edge: visible-quad port (M5)
  lane     0                    1    2                    3

- The 16 macros stand in four columns, one per sample lane. Each column holds, from the south, the ID and depth
  macros of buffer 0 and then the depth and ID macros of buffer 1, 151.47 um tall. The ID macro's M4 obstruction
  covers its whole outline and the depth macro's lowest pin lies 48 nm above its edge, so one row (0.27 um) separates
  the buffer-0 ID macro from the depth macro above it. The other macros abut. The depth macros sit in the
  middle next to the lane's S2 logic.
- The macros' pins are on their left edge. Lanes 0 and 2 are mirrored (MY) so that their pins face east, and lanes 1
  and 3 stay R0 with their pins facing west. The outer columns thus face inward and the middle columns stand back to
  back, and each half of the slice holds two lanes' logic between its columns.
- A logic band of 12 rows (3.24 um) at the north end holds the input buffer and tracker, and one at the south end the
  output queue. Wires between the halves run over the macros on M5 and M6.
- Each column has a 1.512 um halo on its strip side and 1.08 um at its ends. The outer columns stand against the core
  edge and the middle pair back to back, so those sides need none.
- The ``core_clk`` pin sits at the middle of the west edge, the same point on all four copies.

Pin sides
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins
     - Layers
   * - top
     - north
     - quad lanes
     - 652
     - M5, M7
   * - top
     - south
     - visible-quad lanes
     - 248
     - M5, M7
   * - top
     - east
     - L2
     - 549
     - M4, M6
   * - top
     - west
     - clocks, resets, ring, ``ring_node``, scan
     - 158
     - M4, M6
   * - slice
     - north
     - quad port
     - 163
     - M5
   * - slice
     - south
     - visible-quad port
     - 62
     - M5
   * - slice
     - east, southern 72 um
     - tile port
     - 199
     - M4, M6
   * - slice
     - west
     - ring segment, ``core_clk``, ``core_rst_n``, ``slice_index``, scan
     - 120
     - M4, M6

The macros block M1 to M4, and the outer columns stand 1.08 um inside the slice's east and west edges. M4 pins there
leave the edge through a via to M5 or M6 in that margin. The south slices receive their quads over the north slices
on M7, and the north slices send visible quads over the south slices on M7. That is 163 of the roughly 1,290 M7 tracks
over a slice.

No horizontal layer crosses a slice, so every wire from the west slices to the east band takes the horizontal channel
or a band. With the tile pins spread along the whole east edge, both west slices' tile ports (398 wires) crowded into
the horizontal channel and the first global route of the top overflowed in about 10,000 GCells. The tile port
therefore takes the southern 72 um of the slice's east edge at 0.36 um. Slice 0's tile wires then turn straight into
the horizontal channel, slice 2's run down the vertical channel into the south band, and each path carries 199 of the
roughly 550 horizontal tracks that it offers after the router's reserve.

Power
-----

- The slices use M1 to M6 for signals and power. Their grid has the cell rails, M5 straps at 2.7 um, M6 straps at
  5.4 um, and supply pins on the M6 straps. The SRAMs' M4 supply straps join the M5 straps that cross them. At a
  5.4 um M5 pitch the lane 2 depth macros met only one pair of straps and dropped 0.888% (run S2), so the M5 pitch
  is halved.
- The top routes signals up to M7 and carries power on M8 and M9. Its M7 straps over the slices land on their M6
  pins.
- The top is fed by a flip-chip bump array on M9 at 50 um pitch per rail, given to sign-off as ``power.sources``.
- Static IR drop is at most 3% per rail, read at TT. The slice gets 0.75% of it and the top 2.25%, because the drops
  of the two levels add. Every SRAM counts 2 mW on top of its Liberty power.
- Power density is about 3.5 W/mm2. The M8 and M9 mesh is sized from the top's drop budget, not taken from the stock
  grid.

Sizes and budgets
-----------------

Figures that rest on the SRAMs' typical-only views, or on placement with ideal clocks, are estimates until routing
and sign-off replace them. The run records give the measured values.

Slice outline
~~~~~~~~~~~~~

Slice utilization is standard-cell area, taps included and fill and decap not, over the core area less the SRAM
footprints and their halos. The command's own utilization counts the macros, so a project script measures this one.
Only this definition lets 8% more logic move 50% to about 54% in a fixed outline.

- SRAM area: 8 x 8.36 x 33.6 + 8 x 8.36 x 42 = 2,247 + 2,809 = 5,056 um2.
- Core height: 151.47 + 2 x (1.08 + 3.24) = 160.11 um, which is exactly 593 rows. The column is 151.2 um of macros
  and the 0.27 um row between the lower ID and depth macros.
- Blocked area: the four columns with their halos are 4 x 8.36 + 4 x 1.512 = 39.49 um wide. Their 151.47 + 2 x 1.08 =
  153.63 um is rounded out to 570 rows (153.9 um), so they block 39.49 x 153.9 = 6,078 um2.
- Core width: W = (C / 0.50 + 6,078) / 160.11 um, rounded up to an even number of sites (0.108 um), where C is the
  slice's cell area with its taps and endcaps.
- Logic strips: (W - 39.49) / 2 each.
- Die: the core plus 1.08 um on every side.

The first placement (run R1, window 8) measured C = 3,347.0 um2. That gives W = 79.83 um, rounded up to 79.92 um
(740 sites), a core of 79.92 x 159.84 um, two strips of 20.2 um and a die of 82.08 x 162.0 um. The floorplan
measured 49.96% (3,348.2 um2 of cells and taps over 6,701.7 um2 of rows), and 51.2% after placement. The
floorplan script applies the formula to the netlist's cell area, so the outline follows the window of 12 at the next
placement. It is frozen at base sign-off. The final revision then sits at 1.08 x 50% = 54%.

At the window of 12 with the row between the stacked macros (run S3), C = 3,491.5 um2 gives a core of 81.648 x
160.11 um and a die of 83.808 x 162.27 um (13,599 um2). The floorplan measured 49.97% (3,492.7 um2 of cells and taps
over 6,989.3 um2 of rows).

Die
~~~

Band edges fall on the row and site grid. The vertical channel is 222 sites (11.988 um). The horizontal channel is
44 rows (11.88 um), because 11.988 um is no whole number of 0.27 um rows and the north slices then snapped up to a
12.066 um channel in run T1. The north band takes the difference, so the die is unchanged.

- Width: 15.01 (west band) + 83.808 + 11.988 + 83.808 + 44.98 (east band) = 239.598 um of core.
- Height: 19.98 (south band) + 162.27 + 11.88 + 162.27 + 25.218 (north band) = 381.618 um of core.
- Die: the core plus 1.08 um on every side, 241.758 x 383.778 um (92,781 um2).
- The east band holds the two 16.72 x 84 um staging macros one above the other (168 um plus halos), the engine
  logic and the 549 L2 pins. One row (0.27 um) separates them, because the lower macro's M4 obstruction covers its
  outline and the upper one's lowest pin lies 48 nm above its edge (an M4 spacing marker in run T1).

The die follows the slice outline. On the placed slices the project's channel check reads 11.952 um (vertical) and
11.874 um (horizontal) against the 12 um limit.

Channel repeaters
~~~~~~~~~~~~~~~~~

Pins that face a band across a slice are led out through fixed BUFx4 repeaters that the floorplan places where their
wires enter a channel crossing. The global router only searches a little past a net's bounding box, and with both
ends of a net at one height on either side of a slice it ran the wire across the slice. The repeaters give each half
of such a net a bend inside its own box.

.. list-table::
   :header-rows: 1

   * - Pins
     - Repeaters
     - Place
   * - slice 0 tile port
     - 199
     - junction of the channels
   * - slice 2 tile port
     - 199
     - south band below the vertical channel
   * - slices 1 and 3, west edge except ``core_clk``
     - 238
     - junction of the channels, west side

Placement and timing repair make more such nets, because they space buffers along the straight line between a net's
ends and the legalizer then moves a buffer that lands on a slice to one side of it. The clock tree stage finds every
net whose driver and a sink lie on opposite sides of a slice within its height, and gives it a buffer at the corner
of its detour: beside the slice on the driver's side, in the channel or band above or below it, whichever is
shorter. It does so before timing repair, so that repair sees the real length, and again after it. In run T1 such
nets had been cut back to their ends instead, which left them unbuffered (setup -320.8 ps) and one of them routed
across slice 3 (an LVS short).

Measured sizes
~~~~~~~~~~~~~~

The first placements (runs R1 and R3) gave the figures below, at SS with ideal clocks. Cell counts leave out taps
and macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (window 8)
     - Top
   * - estimate
     - 25,000 cells
     - 15,000 cells
   * - cells after synthesis
     - 23,234
     - 29,180
   * - placed cells
     - 23,266
     - 36,182
   * - scan flops
     - 4,318
     - 9,833
   * - clock gates
     - 19
     - 73
   * - SLVT share
     - 5.6%
     - 10.2%
   * - die (um)
     - 82.08 x 162.0
     - 238.30 x 383.24
   * - placed WNS
     - +150 ps
     - +2.2 ps

The locked ``cells`` setting is 50,000 for the slice and 30,000 for the top. It is the planned synthesized size that
the sign-off's size check reads, and that check passes a netlist of up to 1.5 times the setting. The setting is twice
each level's estimate, because synthesis settings alone move the count widely (the same RTL of the top gives 36,967
to 45,762 cells in "Top by unit"). The specification's estimates stay the figures that we report against: 25,000
cells per slice (27,000 with stencil), 15,000 for the top, and about 115,000 cells and 66 SRAMs for the block.

The top synthesizes to 36,967 cells at RTL freeze (run T5), which is above its setting of 30,000 and within the
45,000 that the size check passes. It was about 29,000 when placed in run R3, before the eight-entry lane buffers and
the permutation match (run B4). Its flops are storage that the function needs, so we correct the estimate, not the
function. Counted from the RTL:

.. list-table::
   :header-rows: 1

   * - Storage
     - Flops
   * - lane buffers, 4 lanes x 8 entries x 161 bits
     - 5,152
   * - pack and unpack registers, 2 x 4 x 256 bits
     - 2,048
   * - merge buffers and output skids, 4 x 4 x 60 + 4 x 2 x 60 bits
     - 1,440
   * - ring copy buffer, FIFOs, pin and segment registers
     - about 1,400
   * - slice quad port registers, 4 x 161 bits
     - 644
   * - L2 data registers and tile addresses
     - about 960

These come to about 11,600 flops, and synthesis gives 12,693. The rest are counters, pointers and control.

Top by unit
~~~~~~~~~~~

The top's flow synthesizes it flat, so the units' shares come from two more syntheses of the RTL of commit
``bc8b0da`` with the flow's own settings (``flow/top/config.mk``: ORFS synthesis, ASAP7 LVT, RVT and SLVT at SS,
the ABC speed script at 1,176 ps and the flow's dont-use list). One keeps every module (``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``). The other keeps only the units below the top (``SYNTH_KEEP_MODULES``) and flattens
everything inside them. A flat run with the same settings gives 36,967 cells, as in T5. The results of these runs
are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells, every module kept
     - Cells, units kept
   * - lane buffers, 4 x 8 entries
     - 5,560
     - 21,078
     - in the distributor
   * - distributor: match, credits, command barrier, slice quad port registers
     - 832
     - 4,967
     - 18,461 with the lane buffers
   * - merge buffers and output skids
     - 1,490
     - 4,887
     - 4,833
   * - tile engine with pack and unpack registers, without the staging SRAMs
     - 3,310
     - 10,449
     - 10,863
   * - ring bridge: crossing FIFOs and copy buffer
     - 1,232
     - 2,761
     - 2,789
   * - top registers
     - 262
     - 1,412
     - 1,422
   * - clock and reset: 89 clock gates, two reset synchronizers, reset registers
     - 7
     - 208
     - 30, with the clock gates in their units
   * - total
     - 12,693
     - 45,762
     - 38,398
   * - flat, as the flow synthesizes it
     - 12,693
     - 36,967
     - 36,967

Scan adds no cells here, because the flow swaps each flop for its scan flop after synthesis. The flops are the same
12,693 in all three syntheses, so the differences are logic that the flat run removes or shares across module
boundaries. Most of it lies between the lane buffers and the distributor, which take 26,109 cells kept apart (with
the lane buffers' clock gates) and 18,461 together. Run B4 gave 18,582 for the two alone. Kept at the unit level,
the top is 3.9% above the flat run, so the units-kept column is the estimate by unit. The top's corrected estimate is
37,000 cells.

Routed sizes
~~~~~~~~~~~~

The counts below are read by cell master from the routed databases of runs S4 (slice) and T5 (top), with OpenROAD
and read-only. Logic cells are all standard cells except fill, tap and decap cells. The block is the top and four
slices. The logic cell area of each database equals the cell area recorded for its run (4,387.14 and 10,073.7 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (S4)
     - Top (T5)
     - Block
   * - cells after synthesis
     - 23,922
     - 36,967
     - 132,655
   * - logic cells as routed
     - 34,804
     - 59,669
     - 198,885
   * - of which flops
     - 4,560
     - 12,693
     - 30,933
   * - clock gates
     - 23
     - 89
     - 181
   * - buffers
     - 12,769
     - 12,954
     - 64,030
   * - hold buffers (HB cells)
     - 0
     - 11,545
     - 11,545
   * - inverters
     - 3,350
     - 4,919
     - 18,319
   * - other logic
     - 14,102
     - 17,469
     - 73,877
   * - SRAMs
     - 16
     - 2
     - 66
   * - taps, not counted
     - 2,366
     - 10,160
     - 19,624
   * - fill, not counted
     - 17,314
     - 36,442
     - 105,698
   * - decap, not counted
     - 14,181
     - 81,565
     - 138,289

The SRAM count meets the specification's 66. The block's 198,885 logic cells are 73% above its about 115,000.
Synthesis gives 132,655 of them, and the layout flows add 66,230. Buffers, hold buffers and inverters make up 93,894
of the routed count.

Hold buffers
~~~~~~~~~~~~

Hold is closed with buffers from the resizer's hold repair, with the slow and fast corners in one session and the
layout mode ``flow``, so that the shift paths are repaired too. Each stage repairs every hold path to a slack of its
own margin, on top of the SDC's 8 ps of hold uncertainty:

.. list-table::
   :header-rows: 1

   * - Level
     - Tree stage
     - Global route
     - ECO
   * - slice
     - 10 ps
     - 25 ps
     - 15 ps
   * - top
     - 15 ps, HB delay cells freed
     - none
     - 15 ps in rounds 1 to 3, 10 ps in rounds 4 and 6 and in the final top's ECO, with 10 ps more on the core_clk
       inputs

The slice's dont-use list bars the HB delay cells, so its hold buffers are BUFx2 (RVT). The top's tree stage frees
HB4xp67 for its own hold repair alone. The table in "Routed sizes" counts only HB cells as hold buffers, so the
slice's 9,201 hold buffers of run S4 are in its buffers row there.

Run H1 (``make hold-buffers``, run record "H1: hold buffers by the path that they fix") classes the signed-off
databases' hold buffers by the path that each one fixes, at FF on the sign-off SPEF:

.. list-table::
   :header-rows: 1

   * - Class
     - S5
     - F4
     - T11
     - FT6
   * - scan shift (Q or QN into SI)
     - 7,263
     - 7,361
     - 1,797
     - 1,801
   * - input ports
     - 1,259
     - 930
     - 2,089
     - 2,111
   * - SRAM inputs
     - 261
     - 308
     - 444
     - 444
   * - flop to flop
     - 59
     - 128
     - 411
     - 411
   * - slice outputs into the top's flops
     -
     -
     - 174
     - 421
   * - mixed and other
     - 362
     - 445
     - 37
     - 37
   * - total
     - 9,204
     - 9,172
     - 4,952
     - 5,225

Four slices and the top hold 41,768 hold buffers in the base revision and 41,913 in the final one, about
3,150 um2. In the slice, most are scan shift buffers, and most of those came at the global-route stage's 25 ps
margin, because its chains are stitched by location before the tree and consecutive flops hang on different leaves. The top restitches
its chains by leaf after its tree (run T6). For a later stepping we would restitch the slice's chains by leaf first,
and only then lower that margin or free the HB cells for the slice's hold repair.

Clock insertion
~~~~~~~~~~~~~~~

The cap is 595 ps from the block's ``core_clk`` pin to any flop or SRAM clock pin, with skew at most 100 ps over every
sink of the flat block, read at every corner with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - block pin to each slice's clock pin (top tree)
     - 250
   * - slice clock pin to its flops and SRAMs (slice tree)
     - 270
   * - sum
     - 520
   * - with 5% derate (x 1.05)
     - 546
   * - margin to 595
     - 49

The top's register tree is built by the tree builder with the clock gates' subtrees taken into account and the same
number of levels on gated and free branches. The staging SRAMs and the slices leave the net while it is built. Each
SRAM then gets a buffer of its own beside its pin, fed from the net that drives the nearest ungated leaf buffer, so it
sits at the level of the registers beside it.

The builder's tree needs four corrections, which the clock tree stage makes in this order.

- Long nets. In run T1 the free registers' routed trunk nets ran 260 to 280 um, and each such stage took 150 ps at SS
  against 35 to 45 ps in the placement estimate, so the latest registers came about 170 ps later than estimated.
  Every clock net is cut to 60 um, where the estimate holds.
- Wide nets. Below each lane buffer entry's clock gate one buffer drives sixteen leaf buffers along the north band,
  at 170 ps of slew. A net over 75 ps is split into groups of four along its longer side, each with its own buffer.
- Early leaves. A leaf buffer whose registers come on average 15 ps or more before the mean of all ``core_clk``
  registers gets a buffer ahead of it, in up to six rounds.
- Late branches. A clock gate, or else a leaf buffer, whose registers come on average 30 ps or more after the mean
  is moved up one level, when its driver is a plain buffer.

The slices get a branch of their own. A buffer at the ``core_clk`` pin feeds one buffer per slice in the west band.
Slices 0 and 2 face the west band, and their last buffer stands beside their pin. Slices 1 and 3 are fed along the
north and south bands from the array's west corners, and their last buffer stands in the band at the end of the
vertical channel, 81 um from the pin. These nets are cut to 60 um too. Delay stages level the four pins, and stages at
the root then bring the slices' registers, through the insertion given in their timing view, to the mean arrival of
the top's registers.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is registered on both sides. Of the 1,176 ps period the top gets 45% from its flop to the slice pin,
or from the slice pin to its flop, and the slice gets 55%.

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - top, between its flop and the slice pin (45%)
     - 529
   * - slice, between the pin and its flop, setup included (55%)
     - 647
   * - of which setup uncertainty
     - 35
   * - slice logic and wire left
     - 612

The slice's constraints set 529 ps of input and output delay on every port except the clock, against its own ideal
clock. The longest top part is about 200 um of M7 over a neighbouring slice, where no repeater can stand. With the
flow's M7 figures (12.5 ohm and 0.147 fF per um) the wire alone is an Elmore delay of about 37 ps, so most of the 529 ps
is left for the driver and for skew between the two registers, which neither budget includes. The project's flat
timing script checks these paths with the real clock arrivals.

Same-address loop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - SRAM clock to data (218 typical, 10% derate)
     - 240
   * - forwarding mux
     - 60
   * - 24-bit compare
     - 200
   * - function select and coverage merge
     - 100
   * - setup
     - 30
   * - S2 loop
     - 630
   * - with stencil (final revision)
     - 780

The period less uncertainty is 1,141 ps. The loop leaves 511 ps for wire, skew and derate in the base revision and
361 ps with stencil. These are estimates on the typical SRAM view. At the first slice placement the loop had more than
240 ps of slack with ideal clocks.

Credit loop and input buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distributor may send to a slice only while it holds a credit, and its count starts at the input buffer's 8
entries. One slice receives one item per clock only if the buffer has at least as many entries as the credit loop has
cycles. Counted in the RTL:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - grant register loads the item, and the counter gives up one credit
   * - 2
     - slice quad port register
   * - 3
     - slice input buffer writes the item (S0)
   * - 4
     - item issues to S1, and the slice's ``quad_credit`` register rises
   * - 5
     - distributor credit-return register
   * - 6
     - credit counter takes the credit back
   * - 7
     - the same credit carries the next item into the grant register

The loop is 6 cycles. The 8 entries cover it with 2 to spare, which also absorbs the pass-change hold of at most two
cycles. The slice states the loop as ``CREDIT_LOOP_CYCLES`` (6) and holds it against the buffer depth with an
elaboration check. The distributor's starting count is a separate constant, so both must follow the interface's 8.

The visible-quad credits have only the 4 merge entries per slice. Their loop is 4 cycles: S4 register and counter
(edge 7), merge entry (8), entry leaves and the merge's ``vis_credit`` register rises (9), slice counter takes it back
(10). Any register added to this loop costs throughput, and no elaboration check covers it. The workload run does
(see "Throughput").

In-flight window
~~~~~~~~~~~~~~~~

A quad is in flight from issue at S1 to retirement, at most four cycles with a bypassed output queue (S1, S2, S3,
then the queue into S4). One quad per clock therefore needs a window of 4. A larger window lets the output queue take
about ``IN_FLIGHT_QUADS - 4`` quads while the merge withholds credits, so issue goes on through short output stalls.
The RTL checks the range of 4 to 12 at elaboration.

The window was to be set after the first placement, within its range, to come nearest 25,000 placed cells per slice.
At 8 the slice placed 7% under that (run R1), so the window was set to 12, the nearest value that the range allows. The
count at 12 is read at the next placement. If the slice is still under, the estimate is corrected, not the function.

At 12 the top's 24 visible-quad entries (four merge entries and two skid entries a lane) and about 32 more in the
slices' output queues carry issue through 56 cycles of shader stall. The latency run blocks every shader lane for 44
cycles in 84, with one pass-2 quad in every four of each lane visible, and needs 16 samples per clock less two cycles
of lane skew (15.969). The design gives 16.000, and a window of 4 gives 13.6 (run B7).

Latency
~~~~~~~

Latency counts ``core_clk`` cycles from the edge on which a pass-2 quad is taken on a quad lane to the edge on which its
visible quad is taken on a visible-quad lane. It applies inside a pass, with the tile's buffer rendering,
``vis_ready`` high and no other traffic.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - lane buffer entry (the input transfer)
     - north band
   * - 1
     - grant register
     - north band
   * - 2
     - slice quad port register
     - north band
   * - 3
     - S0 input buffer
     - slice
   * - 4
     - S1
     - slice
   * - 5
     - S2 result register
     - slice
   * - 6
     - S3
     - slice
   * - 7
     - S4 output register, queue bypassed
     - slice
   * - 8
     - merge buffer entry
     - south band
   * - 9
     - output skid register
     - south edge
   * - 10
     - the output transfer
     - south edge

The latency is 10 cycles against the limit of 12, and the latency run measures 10. The two spare cycles can take a
pipeline register on the long top wires if timing needs one.

Throughput
~~~~~~~~~~

Four slices at one quad per clock give 16 samples per clock. The rate is promised for traffic in which each pair of
lanes (0 and 1, 2 and 3) carries the quads of two slices and alternates between them, so that each slice is asked for
one quad per clock on average and for at most two quads a clock over at most two clocks. Other traffic, such as four
lanes in phase or random slices on every lane, has no bound. Each step of the path must sustain one quad per clock per
slice:

- the credit loop fits in the input buffer (above);
- S1 issues every cycle, and the one-cycle S2 loop serves back-to-back quads at one position;
- a window of 4 covers issue to retirement, and the visible-quad credit loop fits in the 4 merge entries;
- the distributor serves every slice that some lane holds a quad for, and a command does not stop quads for other
  slices.

The last point needs the lookahead. With one head per lane, two lanes that both carry slices 0, 0, 1, 1 in phase
offer the same slice at both heads in most cycles and deliver four quads every three cycles, 10.7 samples per clock
across two such pairs. With lane buffers each lane can offer its oldest quad for any slice, so both slices are
served every cycle. The workload run includes these in-phase patterns and measures 16.0 samples per clock (run B2).

Four lanes in phase are harder. When every lane carries runs of R quads per slice in the same order, slice s's first
quad is at position sR on every lane, so that slice is sent nothing before cycle sR. The ports can run ahead of slice
3 only by what the four lane buffers hold, so a pass of 1,024 quads per slice takes at least 1,024 + 3R - 4 x 8
cycles: 1,040 cycles at R = 16 (15.75 samples per clock). A pass at 16 samples per clock must also have no stall at
all, and then slices 1, 2 and 3 lag the ports by R, 2R and 3R quads, so the lane buffers hold at least 6R quads
(6R - 9 with the lanes offset by one quad): at least 12 entries a lane for runs of 8 and 24 for runs of 16, whatever
the match. The workload run measures 15.9 or more for runs up to 4 and 14.8 at runs of 16 (run B4). With 24 entries
a lane the top synthesizes to 73,046 cells, beyond the 45,000 that sign-off's size check allows (1.5 times the
locked 30,000), and still reaches only 15.5 to 15.6 at runs of 16 (run B5, ``runs/r18_inphase_depth.rst``).

Four lanes in phase on runs of R ask one slice for four quads a clock over R clocks, where the promised traffic asks
for at most two quads a clock over two clocks, and the lane buffers ride that out. No finite lane buffer meets the
four-lane patterns at every R, since a pass of them at 16 holds 6R quads. Sign-off therefore holds the workload's
figure (``bench_samples_per_clock``) to 16 by the locked goal, and computes and records the four-lane figure
(``bench_inphase_samples_per_clock``, 14.8) with no bound (runs T11r and FT6r, ``runs/r20_signoff_release.rst``). The
README lists the four-lane figure with the bound above.

Tile swap
~~~~~~~~~

A slice stores 8 KB per tile (256 beats, depth then IDs), which is 1,024 words of 64 bits. The engine takes store
words at 4 per 5 cycles per slice, because ``tile_out_ready`` is registered and each slice has a single pack
register, so a store takes about 1,280 cycles. A load brings 4 KB, 512 words at one a cycle, so 512 cycles plus the
L2 read latency once.

A pass sends 256 x d quads per slice at one per clock, where d is the depth complexity (quads per position per pass).
A begin with load must wait until the store of the buffer it claims has ended, so the render of one tile must cover
the store of the previous tile and then the load of the next:

- with load and store, 2 x 256 x d >= 1,280 + 512, so d >= 3.5;
- with clear and store, 2 x 256 x d >= 1,280, so d >= 2.5.

Below that the slice waits, and its rate falls to d/3.5 quads per clock with load and store, or d/2.5 with clear. A
swap of all four slices puts 4 x (256 + 128) = 1,536 beats on the link. When four loads begin with four stores at a
read latency of 20, the loads take every turn first and have their last beat 528 cycles after their first read, and
the stores end 1,804 cycles after their end commands, 12 over the 1,792 that a render at d = 3.5 covers (a probe of
the bench, not kept, on the engines of runs B10 and B12). The workload run measures ``tile_swap_cycles`` 1,823 from a
tile's end command to its last store beat on L2, on both engines. The steady state from which d >= 3.5
follows is not affected, since there a slice's store and then its load follow each other, and its store keeps at
least its own slice's turn while the other slices load.

IR drop and bumps
~~~~~~~~~~~~~~~~~

- At TT (0.70 V) the 3% budget is 21 mV per rail, shared as 5.25 mV for the slice, measured from its M6 pins, and
  15.75 mV for the top, measured from the bumps.
- At 3.5 W/mm2 the die draws about 0.32 W, or 0.46 A per rail. The SRAMs account for 132 mW of it (66 x 2 mW).
- At 0.70 V the current density is 5 A/mm2. A bump at 50 um pitch per rail serves 2,500 um2 and carries about
  12.5 mA, and the die needs about 37 bumps per rail.
- The farthest cell lies about 35 um from its nearest bump. The strap width and pitch on M8 and M9 are chosen from the
  15.75 mV budget, and the measured drop is given in the run record.
- Sign-off draws each slice's 95.7 mW at one point near its middle, about 137 mA on VDD. With 1.6 um straps every
  10 um on M8 and M9 that point read 23.4 mV (run T3). The mesh is therefore 1.9 um straps every 5 um on both
  layers, which brought it to about 14 mV in our drop analysis of T3's placement (run T5's record). Each pad feeds
  every M9 strap of its rail that it covers.
- The slice grid's halo is 0.9 um above and below a slice, so the M5 straps of the channels and bands reach the rail
  of the outermost row.

The drop grows by about 23% at SS, which the limit does not judge.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 32% of cells may be SLVT. We hold each level to the same share of its own cells, so the flat block meets it
as well. Flops, clock gates and clock buffers use LVT or RVT. SLVT is expected in the S2 loop and on the long top
wires, and a project script counts the share at each level and over the flat block. The placed shares are in
"Measured sizes".

RTL freeze
----------

The RTL of both levels is frozen at commit ``bc8b0da``, the last one that changed it (maximum match and eight-entry
lane buffers in the distributor). After it, an RTL change needs a reason from a report, a review row or a failing
test. The stencil revision is a late change on the base database within its outlines, pins and macro positions. The
outlines at freeze are 83.808 x 162.27 um (13,599.5 um2) for the slice and 241.758 x 383.778 um (92,781.4 um2) for
the top.
