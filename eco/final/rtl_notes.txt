Final revision RTL: D24S8 stencil
=================================

rtl.patch applies to a copy of rtl/ with "patch -p1 -d COPY". It changes the slice only. No port of
mulberry_slice or mulberry_ez changes, no ring address changes, and no file under rtl/top or rtl/common
is touched.

Files
-----

- rtl/mulberry_pkg.sv: three packed types. stencil_state_t holds STENCIL_CTRL and STENCIL_REF,
  stencil_face_t is one face of STENCIL_CTRL, and stencil_test_t is the quad's stencil state in S2 with
  the ops one-hot.
- rtl/slice/mulberry_slice_ring.sv: STENCIL_CTRL (25 bits) and STENCIL_REF (24 bits), reset 0, readable,
  broadcast writes accepted as for DEPTH_CTRL.
- rtl/slice/mulberry_slice_tile_state.sv: both stencil registers and the full 32-bit clear value are
  captured per tile buffer at the begin, behind the existing capture clock gate.
- rtl/slice/mulberry_slice_pipeline.sv: S1 picks the tile buffer's state and the face by quad_data[157],
  and registers it into S2. S3 writes the depth word of every covered lane when stencil is on.
- rtl/slice/mulberry_slice_stencil.sv (new): per-lane stencil test and the three candidate results.
- rtl/slice/mulberry_slice_lane.sv: the forwarding mux carries the clear stencil, and the merge takes the
  stencil byte from the stencil unit.
- rtl/slice/mulberry_slice_tile_port.sv: a stored word of a cleared quad carries the clear stencil.
- rtl/slice/mulberry_slice.sv: wiring only.

S2 loop
-------

The depth side is unchanged: forwarding mux, 24-bit compare, function select, then the merge mux on the
depth bits. Beside it, each lane forms:

- the stencil test, (reference & compare_mask) FUNC (stored & compare_mask), an 8-bit compare whose
  masked reference comes registered from S1;
- the fail, depth-fail and pass candidates, each a flat AND-OR over one-hot ops, with the write mask
  already applied (increment and decrement are written as per-bit flip conditions, so there is no carry
  chain);
- two pre-selects by the stencil result, fail or depth-fail, and fail or pass.

The depth result then picks one of the two pre-selects for the stencil byte, which is the same single
2:1 select that the depth bits already had. The depth write gate takes the stencil result as a fourth
input (an AND3 becomes an AND4). So the depth bits gain no logic level, and the stencil byte ends one
2:1 select after the depth result, like the depth bits.

A lane-only estimate (Yosys and ABC at SS with RVT cells, then OpenROAD repair_design and repair_timing
without placement, 240 ps of RAM clock to data) gives 868 ps from the clock edge to the result register
for the base lane and 885 ps for the final lane, so about 17 ps more. The plan allows 150 ps for
stencil. This is an estimate on a wire load model only.

Behaviour decided where the interface leaves room
-------------------------------------------------

- STATUS[0] is set by a write to DEPTH_CTRL, STENCIL_CTRL or STENCIL_REF, own or broadcast. A write to
  STATUS or to an unused offset does not set it. A write on the edge on which a begin is captured is not
  captured and leaves STATUS[0] set, as DEPTH_CTRL already did.
- The slice captures its registers when the begin issues at S1, as for DEPTH_CTRL in the base revision.
- The enable bit is captured with the rest, so a tile begun with stencil off never changes a stencil
  byte, whatever is written during the tile.
- Only covered samples of pass-1 quads update stencil. Uncovered samples keep the stored byte, and pass-2
  quads never change it. facing is read only for pass-1 quads.
- Replace writes the full reference, not the reference under the compare mask. Increment and decrement
  act on the full stored byte.
- With stencil off, a quad write keeps the stored stencil byte (loaded or cleared), where the base
  revision wrote zero.
- With stencil on, every covered lane of a pass-1 quad rewrites its depth word, whether or not the
  stencil value changes. This costs RAM write activity only. Comparing old and new values would put an
  8-bit compare behind the depth result.
- A first write of a quad still writes all four lanes. Lanes that did not pass get the null ID as before,
  including lanes whose stencil changed.

Size
----

Yosys (read_slang, synth -flatten, ABC on the ASAP7 RVT SS libraries, slice with IN_FLIGHT_QUADS 12),
no latches in either:

  revision   cells    flops   area (um2)
  base       17,884   4,560   2,331
  final      19,409   4,793   2,506

That is 1,525 cells (8.5%) and 7.5% of cell area more, in line with the 8% estimate. Counted in the RTL,
the patch adds 227 flops: 49 for the live registers, 114 for the per-buffer captures (stencil registers
and clear stencil) and 64 for the S2 and S3 stencil state. Yosys reports 233 more.

Verification
------------

The reference model must be in its final revision for this RTL. Otherwise it expects the base
revision's zero stencil byte, and every run that loads a tile or reads a stencil register fails by
design. The committed bench selects the final model with +revision=final, and the bench with
bench.patch applied selects it with the define MULBERRY_FINAL.

Runs on the patched RTL, all BENCH PASS at +period_ns=1.176:

- committed bench with +revision=final: workload, latency, fast_clear, hazard, tiles, barrier, ring,
  core_reset, ring_reset, stalls, random with seeds 7 and 2, and stencil; then stencil, random and
  hazard with seeds 1 to 20, and stencil and random with seeds 21 to 40;
- bench.patch with MULBERRY_FINAL: the same twelve base runs, stencil, stencil_pass2, stencil_ops,
  stencil_shadow and stencil_random with seeds 7 and 2; then stencil, stencil_ops, stencil_shadow and
  stencil_random with seeds 1 to 30.

Workload figures are unchanged: samples_per_clock 16.000, tile_swap_cycles 1764, inphase 14.800, and
quad_latency_cycles 10.

signoff run with a slice configuration pointing at the patched copy and the committed bench (twelve runs
with +revision=final, stencil in place of random seed 2): design, bench, coverage (100% of lines and
branches) and mutants passed.

The slice sign-off configuration allows quad_data[157] as an unread input. The final revision reads it,
so that entry does not belong in the final revision's configuration.
