Mulberry-EZ interface
=====================

Mulberry-EZ (``mulberry_ez``) takes up to four quads per clock from one raster engine, tests them against two
ping-pong 32x32 depth tiles per slice held in SRAM, and sends visible quads to shader launch. A frame is drawn twice.
Pass 1 writes the depth and primitive ID of every sample that passes the depth test. Pass 2 re-sends the same
primitives, and a sample is visible only where its depth and its ID both equal the stored pair, so exactly one
primitive shades each sample. The hardened slice ``mulberry_slice`` is placed four times inside the top.

This document is the reference for the testbench and the reference model. Every number that verification needs is
given here once. Clock, floorplan and budget derivations are in the plan.

Revisions
---------

Two revisions share every port and every register address.

- Base: D24 depth. The top byte of each 32-bit depth word is written as zero by every quad write and every clear.
  Stencil registers read as zero and ignore writes.
- Final: D24S8. The top byte holds an 8-bit stencil value, with the test and update rules of `Stencil (final
  revision)`_.

Top-level ports
---------------

All ports except the ring belong to ``core_clk``. The quad, visible-quad and L2 ports are registered at the block
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to the clocks, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous to the clocks, synchronized inside
   * - ``quad_valid``
     - in
     - 4
     - quad lane valid, one bit per lane
   * - ``quad_data``
     - in
     - 4 x 161
     - quad lane payload, lane ``n`` at ``[161*n +: 161]``
   * - ``quad_ready``
     - out
     - 4
     - quad lane ready
   * - ``vis_valid``
     - out
     - 4
     - visible-quad lane valid
   * - ``vis_data``
     - out
     - 4 x 60
     - visible-quad payload, lane ``n`` at ``[60*n +: 60]``
   * - ``vis_ready``
     - in
     - 4
     - visible-quad lane ready
   * - ``l2_req_valid``
     - out
     - 1
     - L2 request valid
   * - ``l2_req_write``
     - out
     - 1
     - 1 for a write beat, 0 for a read
   * - ``l2_req_addr``
     - out
     - 32
     - beat address in units of 32 bytes
   * - ``l2_req_data``
     - out
     - 256
     - write data
   * - ``l2_req_credit``
     - in
     - 1
     - one request slot freed by L2
   * - ``l2_rsp_valid``
     - in
     - 1
     - read response valid
   * - ``l2_rsp_data``
     - in
     - 256
     - read response data
   * - ``l2_rsp_credit``
     - out
     - 1
     - one response slot freed by the block
   * - ``ring_node``
     - in
     - 6
     - the block's node number on the ring, a static strap
   * - ``ring_in_valid``
     - in
     - 1
     - ring packet from the previous node
   * - ``ring_in_data``
     - in
     - 52
     - ring packet
   * - ``ring_out_valid``
     - out
     - 1
     - ring packet to the next node
   * - ``ring_out_data``
     - out
     - 52
     - ring packet
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, 1 during scan shift and capture
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

Scan chains ``[4*k+3:4*k]`` belong to slice ``k``, ``[18:16]`` are the top's ``core_clk`` chains and ``[19]`` is the
top's ``ring_clk`` chain. In functional mode ``scan_en`` and ``test_mode`` are 0. ``scan_out`` is defined only while
``scan_en`` is high and is not sampled in functional operation. The scan ports therefore carry no functional timing
budget, and the constraints give them no outside delay outside shift.

Slice ports
-----------

``mulberry_slice`` has no parameters that the top overrides. All its ports belong to ``core_clk``, and every port is
driven by a register or feeds a register with at most a few gates between, on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register in the top
   * - ``slice_index``
     - in
     - 2
     - the slice's number, a static strap (segment ``8 + slice_index``)
   * - ``quad_valid``
     - in
     - 1
     - one quad or command from the distributor
   * - ``quad_data``
     - in
     - 161
     - quad format; a command carries the top's state in bits ``[127:0]`` (below)
   * - ``quad_credit``
     - out
     - 1
     - one input buffer entry freed
   * - ``vis_valid``
     - out
     - 1
     - one visible quad to the merge
   * - ``vis_data``
     - out
     - 60
     - visible-quad format
   * - ``vis_credit``
     - in
     - 1
     - one merge buffer entry freed
   * - ``tile_req_valid``
     - out
     - 1
     - a load or store request
   * - ``tile_req_store``
     - out
     - 1
     - 1 store, 0 load
   * - ``tile_req_depth_addr``
     - out
     - 32
     - beat address of the depth tile
   * - ``tile_req_id_addr``
     - out
     - 32
     - beat address of the ID tile (store only)
   * - ``tile_req_ready``
     - in
     - 1
     - the engine takes the request
   * - ``tile_out_valid``
     - out
     - 1
     - one store word
   * - ``tile_out_data``
     - out
     - 64
     - store word
   * - ``tile_out_ready``
     - in
     - 1
     - the engine takes the store word
   * - ``tile_in_valid``
     - in
     - 1
     - one load word, always taken
   * - ``tile_in_data``
     - in
     - 64
     - load word
   * - ``tile_store_done``
     - in
     - 1
     - the store's last write has been issued to L2
   * - ``ring_in_valid``
     - in
     - 1
     - ring packet from the previous segment
   * - ``ring_in_data``
     - in
     - 52
     - ring packet
   * - ``ring_out_valid``
     - out
     - 1
     - ring packet to the next segment
   * - ``ring_out_data``
     - out
     - 52
     - ring packet
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Quad input. The distributor sends an item only while it holds a credit for the slice. Its count starts at 8, the
slice's input buffer entries, after reset. The slice raises ``quad_credit`` for one cycle for each entry that leaves
its input buffer. A command that leaves the distributor carries ``clear_value`` at ``[31:0]``, ``depth_base`` at
``[63:32]``, ``id_base`` at ``[95:64]`` and ``pitch_log2`` at ``[99:96]``, taken from the top registers in the cycle
that it leaves.

Visible quads. The slice sends a visible quad only while it holds a credit. Its count starts at 4, the merge's buffer
entries for one slice, after reset. The merge raises ``vis_credit`` for one cycle for each entry that it frees.

Tile port. A request transfers when ``tile_req_valid`` and ``tile_req_ready`` are both high. The slice has at most
one load and one store in progress. A store sends 1,024 words on ``tile_out``, the 128 depth beats then the 128 ID
beats, each beat as four words in sample order (word ``s`` is bits ``[64*s +: 64]`` of the beat). A load receives
512 words on ``tile_in`` in the same order, at most one a cycle. ``tile_store_done`` is high for one cycle when the
engine has issued the store's last write beat to L2.

Ring. Packets pass through the segments in the order slice 0, 2, 1, 3, one register stage or more in each, at most
one packet a cycle, with no back-pressure. A slice serves every packet whose ``done`` is 0 and whose segment is its
own or the broadcast segment, and leaves ``done`` clear on a broadcast write. The top therefore hides packets for
other nodes and packets already served from the slices, and sets ``done`` on a broadcast write after slice 3.

Scan. As at the top, ``scan_out`` is defined only while ``scan_en`` is high, so the slice's scan ports carry no
functional timing budget and take no outside delay in functional mode.

Quad format
-----------

QUAD_BITS is 161. Sample ``s`` of a quad is pixel ``(2*quad_x + (s & 1), 2*quad_y + (s >> 1))`` of its tile.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[160:158]``
     - ``command``
     - 0 quad, 1 begin with clear, 2 begin with load, 3 pass change, 4 end with store; 5 to 7 must not be sent
   * - ``[157]``
     - ``facing``
     - 1 for a back-facing primitive (stencil state select)
   * - ``[156]``
     - ``pass``
     - 0 for pass 1, 1 for pass 2
   * - ``[155:152]``
     - ``quad_y``
     - quad row in the tile
   * - ``[151:148]``
     - ``quad_x``
     - quad column in the tile
   * - ``[147:140]``
     - ``tile_y``
     - tile row on the screen
   * - ``[139:132]``
     - ``tile_x``
     - tile column on the screen
   * - ``[131:128]``
     - ``coverage``
     - covered samples, bit ``s`` for sample ``s``
   * - ``[127:96]``
     - ``prim_id``
     - primitive ID; ``32'hFFFFFFFF`` is reserved as the null ID and must not be sent
   * - ``[95:0]``
     - ``depth``
     - four unsigned D24 depths, sample ``s`` at ``[24*s +: 24]``

Tile ``(tile_x, tile_y)`` is owned by slice ``2*tile_y[0] + tile_x[0]``. For a command only ``command``,
``tile_x`` and ``tile_y`` are read, and ``pass`` for a quad. Other fields of a command are ignored.

Visible-quad format
-------------------

VIS_BITS is 60.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[59:56]``
     - ``quad_y``
     - quad row in the tile
   * - ``[55:52]``
     - ``quad_x``
     - quad column in the tile
   * - ``[51:44]``
     - ``tile_y``
     - tile row
   * - ``[43:36]``
     - ``tile_x``
     - tile column
   * - ``[35:32]``
     - ``coverage``
     - visible samples, never zero
   * - ``[31:0]``
     - ``prim_id``
     - the primitive that shades these samples

Quad lanes
----------

Each lane is a valid/ready interface. A transfer takes place on a rising edge of ``core_clk`` where ``quad_valid[n]``
and ``quad_ready[n]`` are both high. Once raised, ``quad_valid[n]`` and ``quad_data`` must hold until the transfer.
``quad_ready[n]`` may fall without a transfer.

A tile is drawn as this sequence of items, all for the same ``(tile_x, tile_y)``:

#. begin with clear, or begin with load;
#. pass-1 quads (``pass`` = 0);
#. pass change;
#. pass-2 quads (``pass`` = 1), the same primitives in the same order as in pass 1;
#. end with store.

The following rules bind the sender. The testbench asserts each of them at the ports.

- Every lane carries every command, and all lanes carry the commands in one common order. A command therefore
  appears four times, once on each lane.
- A quad lies between its tile's begin and end on its lane, in its pass's part of the sequence.
- Within one pass of one tile, every quad at one position (``quad_x``, ``quad_y``) uses the same lane. Quads on one lane
  are in primitive order, so primitive order is kept at every sample.
- The tiles of one slice follow each other. A tile's begin may follow the previous end of that slice at once, while
  that tile is still being rendered.
- Pass 2 carries the pass-1 quads of the same primitives with the same depths and coverage. Pass-2 quads whose
  samples did not win in pass 1 are allowed and produce no visible samples.

Quads at positions of different slices may be interleaved freely on a lane. The block keeps order within each slice
and within each lane, and no other order. Items of one lane that go to different slices can overtake each other.

A command passes to its slice only when all four lanes have delivered it. Quads of that slice behind the command on
any lane wait until then. The command order rule makes this barrier deadlock-free, since the oldest item at every
lane head is never behind a barrier.

Visible-quad lanes
------------------

Each lane is a valid/ready interface with the rules of the quad lanes. A visible quad may leave on any lane, and the
order between visible quads is free. One visible quad is sent for each pass-2 quad that has at least one visible
sample, and no other.

Depth test and visibility
-------------------------

Depth values are unsigned 24-bit integers. The functions are those of the depth control register:

.. list-table::
   :header-rows: 1

   * - Code
     - Function
     - Sample passes when
   * - 0
     - never
     - never
   * - 1
     - less
     - new < stored
   * - 2
     - equal
     - new = stored
   * - 3
     - less or equal
     - new <= stored
   * - 4
     - greater
     - new > stored
   * - 5
     - not equal
     - new /= stored
   * - 6
     - greater or equal
     - new >= stored
   * - 7
     - always
     - always

Pass 1. A covered sample that passes the test writes its depth and the quad's primitive ID. An uncovered or failing
sample leaves the stored pair. Quads at one position take effect in arrival order on their lane, each seeing every
earlier quad's result. This holds for back-to-back quads at one position, for quads two and three apart, and for any
other distance.

Pass 2. A covered sample is visible when the quad's depth equals the stored depth and its primitive ID equals the
stored ID. Pass 2 writes nothing. The null ID never matches, so a sample that no pass-1 quad wrote is never visible.

Each tile uses the depth function captured at its begin (see `Register updates`_).

Tile buffers and commands
-------------------------

Each slice holds two tile buffers. A buffer is free, loading, ready, rendering or storing. A ready buffer becomes
rendering when the tile's first quad issues in the slice.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect in the owning slice
   * - begin with clear
     - Claims a free buffer and captures the tile's state. Every sample of the tile reads as the clear depth and the
       null ID. The buffer is ready at once.
   * - begin with load
     - Claims a free buffer, captures the tile's state and loads the depth tile from L2. Every sample reads as the
       null ID. The buffer is loading until the load has ended, and then ready.
   * - pass change
     - Orders every pass-1 quad of the tile ahead of every pass-2 quad.
   * - end with store
     - Stores the tile's depth and IDs to L2 once the tile's last quad has been tested. The buffer is storing from
       then, whether or not the engine has started the store, and free when the engine has issued the store's last
       write to L2.

A begin waits in the slice while neither buffer is free, and the quads behind it wait while their buffer is not ready.
Quad lanes stall through the distributor's credits in the meantime. A begin with load for the tile that the other
buffer of its slice still holds (rendering or storing) does not start its load until that buffer is free, so the
store's last write reaches L2 ahead of the load's first read. The tile's quads wait meanwhile.

Tile layout in L2
-----------------

A depth tile and an ID tile are 128 beats (4 KB) each. Beat ``r`` holds, for each sample lane ``s`` from 0 to 3, the
values of quads ``2*r`` and ``2*r + 1`` at sample ``s``, where quad index ``q = 16*quad_y + quad_x``. The 32-bit word
of (quad ``q``, sample ``s``) lies at bits ``[64*s + 32*(q & 1) +: 32]`` of beat ``q >> 1``. A depth word is
``{stencil[7:0], depth[23:0]}``.

The beat addresses of a tile are

- depth: ``depth_base + 128 * ((tile_y << pitch_log2) + tile_x) + r``,
- IDs: ``id_base + 128 * ((tile_y << pitch_log2) + tile_x) + r``,

modulo 2^32, with the top registers captured at the tile's begin. A store writes the 128 depth beats in order, then
the 128 ID beats in order. A load reads the 128 depth beats in order. Loaded words keep their stencil byte until a
quad writes the sample.

L2 link
-------

The L2 link is credit based in both directions and belongs to the core domain.

- Requests. The block holds a request credit count, which starts at 16 after reset. Each request (``l2_req_valid``
  high for one cycle) uses one credit, and each cycle with ``l2_req_credit`` high returns one. A write carries a
  full 256-bit beat, without a byte mask. A read returns one beat.
- Responses. L2 holds a response credit count, which starts at 16 after reset. L2 sends a response
  (``l2_rsp_valid`` high for one cycle) only with a credit. Each cycle with ``l2_rsp_credit`` high returns one.
  The block may return a credit long after the response that used it, when its slice can take the next beat, so L2
  keeps an answered read until it holds a credit.
- L2 serves requests in issue order. Responses return in the order of their reads, and a read after a write to the
  same beat returns the written data.
- Each beat belongs to one slice. The slices' tile transfers share the link in turn, each slice at most every fourth
  beat while the others have beats to send. A slice has a beat to send when its store pack register is full or a read
  of its load waits for the link.

Reset rule. Requests issued after ``core_rst_n`` falls may be dropped by the L2 side, which returns no credit for
them, since the block's counts restart at their reset values. While ``core_rst_n`` is asserted, the L2 side must hold its request credit count and its response credit
count at their reset values (16 and 16), send no response, and discard every read that is outstanding. No response
to a read issued before the reset may arrive after it. The block offers no request, takes no response and returns no
credit while its core domain is in reset.

Register ring
-------------

The ring is a daisy chain on ``ring_clk``. A packet enters on ``ring_in_valid`` and ``ring_in_data`` in any
``ring_clk`` cycle, with no back-pressure, and leaves on ``ring_out_valid`` and ``ring_out_data`` in the same order
after a variable delay of at most 12 ``ring_clk`` cycles. Packets leave at most one per ``ring_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[51]``
     - ``done``
     - set by the node that served the packet
   * - ``[50]``
     - ``write``
     - 1 write, 0 read
   * - ``[49:44]``
     - ``node``
     - target node number
   * - ``[43:40]``
     - ``segment``
     - 0 top, 8 to 11 slice 0 to 3, 15 all four slices (writes only)
   * - ``[39:32]``
     - ``offset``
     - register offset
   * - ``[31:0]``
     - ``data``
     - write data, or read data on return

A packet whose ``done`` is 0, whose ``node`` equals ``ring_node`` and whose ``segment`` names a segment of the block
is served: a write updates the register and a read replaces ``data`` with its value. Either sets ``done``. An offset
that names no register is served as well, reading zero and ignoring the write. Bits outside a register's fields read
as zero and ignore writes. A broadcast write is served by all four slices. A broadcast read, a packet for another node
and a packet with ``done`` set leave unchanged.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x00``
     - ``IDENT``
     - read
     - ``0x4D455A01``
     - block identification
   * - ``0x01``
     - ``CLEAR_VALUE``
     - read/write
     - ``0x00FFFFFF``
     - ``[23:0]`` clear depth, ``[31:24]`` clear stencil
   * - ``0x02``
     - ``DEPTH_BASE``
     - read/write
     - 0
     - beat address of depth tile (0, 0)
   * - ``0x03``
     - ``ID_BASE``
     - read/write
     - 0
     - beat address of ID tile (0, 0)
   * - ``0x04``
     - ``PITCH``
     - read/write
     - 0
     - ``[3:0]`` pitch_log2: log2 of the surface width in tiles
   * - ``0x05``
     - ``STATUS``
     - read
     - 0
     - ``[0]`` a write to ``0x01`` to ``0x04`` has not been captured by a begin yet

Slice registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x00``
     - ``DEPTH_CTRL``
     - read/write
     - 1
     - ``[2:0]`` depth function
   * - ``0x01``
     - ``STENCIL_CTRL``
     - read/write (final)
     - 0
     - ``[0]`` enable; front ``[3:1]`` function, ``[6:4]`` fail op, ``[9:7]`` depth-fail op, ``[12:10]`` pass op;
       back ``[15:13]``, ``[18:16]``, ``[21:19]``, ``[24:22]`` alike
   * - ``0x02``
     - ``STENCIL_REF``
     - read/write (final)
     - 0
     - ``[7:0]`` reference, ``[15:8]`` compare mask, ``[23:16]`` write mask
   * - ``0x03``
     - ``STATUS``
     - read
     - 0
     - ``[0]`` a write has not been captured by a begin yet; ``[3:1]`` buffer 0 state; ``[6:4]`` buffer 1 state
       (0 free, 1 loading, 2 ready, 3 rendering, 4 storing, as in `Tile buffers and commands`_)

Register updates
~~~~~~~~~~~~~~~~

A register write takes effect for the next tile that begins after it. Each begin captures the top's clear value,
surface bases and pitch as they stand when the begin leaves the distributor. The slice captures its depth and stencil
registers into the claimed buffer as they stand after the edge on which the begin claims it, so a write that lands
while the begin waits for a free buffer is captured by it. A tile keeps this state until its store has ended, so
writes while quads are in flight never change the tile that they belong to. A begin does not capture a top register
write that lands on the edge on which it leaves the distributor, or a slice register write that lands on the edge
after its claim, and ``STATUS[0]`` stays set.

``STATUS[0]`` of a slice is set by an own or broadcast write to a writable register (``DEPTH_CTRL``, and
``STENCIL_CTRL`` or ``STENCIL_REF`` in the final revision). A write to ``STATUS`` or to an unused offset leaves it. It
is cleared when a begin captures the write. In the top, any begin to any slice clears it.

The ring and the quad lanes are not ordered against each other. A begin that the rasterizer has already delivered can
wait in the distributor for credits, or in the slice for a free buffer, and then capture a write meant for a later
tile. To make a write apply from a chosen tile on, software writes only after every earlier begin that could capture
it has claimed its buffer (as the slices' ``STATUS`` shows), and sends that tile's begin only after the write has
returned on the ring.

Stencil (final revision)
------------------------

Stencil acts in pass 1 only. Pass 2 tests depth and ID alone. With ``STENCIL_CTRL[0]`` = 0 every sample passes the
stencil test and the stencil value is kept. With it set, the quad's ``facing`` selects the front or the back state,
and for each covered sample:

- the stencil test passes when ``(reference & compare_mask) FUNC (stored & compare_mask)``, with the functions of
  the depth test;
- a failing stencil test applies the fail op, and the sample fails;
- a passing stencil test with a failing depth test applies the depth-fail op, and the sample fails;
- both passing apply the pass op, and the sample writes depth and ID;
- the stencil written is ``(op_result & write_mask) | (stored & ~write_mask)``.

Ops: 0 keep, 1 zero, 2 replace with the reference, 3 increment and clamp, 4 decrement and clamp, 5 invert,
6 increment and wrap, 7 decrement and wrap.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are synchronized inside the block by their own clocks, and every register behind
them has a synchronous reset. Each must be held low for at least 8 ``ring_clk`` cycles (80 ns) while both clocks run.
The two may be asserted alone or together, at any time. A domain is in reset from the fourth rising edge of its clock
after its reset pin falls up to and including the fourth rising edge after it rises, counted from the first edge that
samples the pin at its new level, so a pin that changes within a flop's setup and hold window of an edge moves both by
one edge. Transfers on the domain's ports on the first three edges after the pin falls complete normally, and none
takes place while the domain is in reset, so the first quad transfer after a core reset is on the fifth edge at the
earliest. The one exception is ``ring_in``, which is taken from the third ``ring_clk`` edge after ``ring_rst_n``
rises, because the ring-side registers leave reset one edge before the port gating.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Meanwhile
   * - ``core_rst_n``
     - lane buffers, distributor, slices (both tile buffers become free, contents are lost), merge, tile engine and
       its credit counts, top and slice registers, both ring FIFOs
     - ``quad_ready``, ``vis_valid``, ``l2_req_valid`` and ``l2_rsp_credit`` are low. Ring packets pass from
       ``ring_in`` to ``ring_out`` unchanged, unserved.
   * - ``ring_rst_n``
     - ring-side ring logic and both ring FIFOs
     - ``ring_out_valid`` is low and ``ring_in`` is ignored. The core domain keeps running, and quads, visible
       quads and L2 traffic go on.

A packet that is inside the block when the core domain is reset leaves on ``ring_out`` in order, either served, if the
core side had handed it back before the ring side saw the reset, or unchanged and unserved. None is lost or doubled,
and a write served this way is cleared by the reset. Packets that arrive in the 4 ``ring_clk`` cycles after
``core_rst_n`` is released may also pass unserved. Packets inside the block when the ring domain is reset are lost.
After release of ``core_rst_n``, ``quad_ready`` rises within 16 ``core_clk`` cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - pass-1 quads at one position, 1, 2, 3 or more quads apart
     - each is tested against the result of the one before, in lane order
   * - pass-1 quads at one position on different lanes
     - not allowed; the order would be free
   * - pass change with pass-1 quads in flight
     - every pass-2 quad of the tile sees every pass-1 write
   * - begin against a buffer that is loading or storing
     - the begin takes the other buffer if it is free, otherwise it waits
   * - begin with load of the tile that the other buffer holds
     - the load starts after that buffer's store has ended
   * - load of beats that a store still in progress writes (another tile or another slice, after a base change)
     - not ordered against the store, and the load may read the old data. Software must not begin the load until
       that store has ended.
   * - ring write against quads in flight
     - takes effect at the next begin; quads of the current tile keep their state
   * - two slices' tile transfers on L2
     - beats interleave, each beat belongs to one slice, order within a slice is kept
   * - visible quads of different slices
     - order between them is free
   * - ``core_rst_n`` with L2 reads outstanding
     - the L2 side discards them (see `L2 link`_)
