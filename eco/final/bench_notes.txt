Final revision testbench
========================

The final revision is tested by the base testbench with eco/final/bench.patch applied and MULBERRY_FINAL
defined. The define switches the reference model to D24S8: the stencil test and ops in pass 1, the stencil
byte kept by depth writes and loads and set by a clear, and the stencil registers read back. Without the
define the model is the base revision, and the stencil runs then check that the base ignores stencil.
make final-sources builds the sources in build/eco/final/src.

Runs
----

The design file holds twelve runs at most, so the runs are split between the design's bench and an
extra bench in the sign-off configuration. The extra bench counts for coverage and mutants but not at a
release. We keep the directed stencil runs, the load rate run and the base runs whose logic the ECO
touches (the slice datapath, fast clear, forwarding, tile transfers and the slice registers) in the
design's bench. Both seeds of the random stencil run go to the extra bench.

    Run                     Bench    Checks
    stencil                 design   random front and back state per slice, cleared and loaded tiles
    stencil_pass2           design   EQUAL 0 with increment on pass, the case of DR-13
    stencil_ops             design   every op in every slot of both faces, both limits, partial masks
    stencil_shadow          design   writes mid-tile take effect at the next begin, STATUS[0]
    load_rate               design   one to four slices loading at once under fixed L2 timings, each
                                     load held to 512 cycles plus the read latency and the pipeline
    stencil_random seed 7   extra    random tiles and traffic with random depth and stencil state
    stencil_random seed 2   extra    as above
    barrier, ring_reset,    extra    base runs of logic that the ECO does not change (distributor,
    stalls                           ring bridge, output queue)
    random seeds 7 and 2    extra    base random runs, which stencil_random extends

Every run compares each visible quad and every stored tile word, stencil byte included, with the model.
The ring monitor compares every register read with the model.

- stencil_pass2 also requires the model to show exactly the first quad at each position in pass 2, so a
  model that applied stencil in pass 2 fails on its own.
- stencil_ops counts, in the model, the samples on which each op was applied by face and slot, the
  increments at 0xFF and decrements at 0x00 with the whole byte written, every stencil function on each
  face, and partial compare and write masks. It fails if any count is zero.
- stencil_shadow waits until STATUS shows that a begin has claimed a buffer before it writes, because
  the model captures a tile's state when the begin is issued.

Decisions
---------

The interface leaves the following open. We took the reading that a driver of such a block would expect.

- A slice captures its registers when a begin claims a buffer. A write that arrives while a begin waits
  in the slice for a free buffer is captured by that begin. No run writes a slice register while a begin
  of that slice is in flight, so the bench does not depend on this.
- STATUS[0] of a slice is set only by a write to a writable register: DEPTH_CTRL, STENCIL_CTRL and
  STENCIL_REF in the final revision, DEPTH_CTRL alone in the base. Writes to STATUS and to unused offsets
  leave it clear. The base RTL behaves this way.
- REPLACE writes the whole reference. The compare mask applies to the test alone.
- Increment and decrement clamp or wrap on the whole byte, and the write mask is applied afterwards.
- Quads at one position update the stencil in lane order, each seeing the byte that the one before left,
  as for depth.
- A fail or depth-fail update changes the stencil byte alone. Depth and ID stay, so visibility in pass 2
  is unchanged. On a fast-cleared quad the sample keeps the clear or loaded depth and the null ID.
- With STENCIL_CTRL[0] = 0 the facing bit and the other fields have no effect, but they are stored and
  read back. A depth write keeps the stencil byte.
- Uncovered samples are never updated.
- Bits above the fields of STENCIL_CTRL and STENCIL_REF are not checked, as for DEPTH_CTRL and PITCH.

Not covered
-----------

- A ring write on the edge on which a begin leaves the distributor (DR-24).
- A slice register written while a begin waits in that slice for a free buffer.
- The base model sets a slice's STATUS[0] on writes to the stencil offsets in the base revision as well.
  The ring run compares STATUS with the model only after the begins that clear it, and stencil_shadow
  checks the rule above directly, so the base model was left as frozen.
