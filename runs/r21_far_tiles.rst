B6: tiles far down a wide surface
=================================

The release runs of run RL (``r20_signoff_release.rst``) left, at both slices, a mutant that holds bit 26 of the
tile port's beat offset at 0 in the ID address (``mulberry_slice_tile_port.sv``, ``id_base[request_buffer] +
request_offset``). That bit is bit 19 of the tile offset ``(tile_y << pitch_log2) + tile_x``, and every bench run
programmed a surface 8 tiles wide (``pitch_log2`` 3) and drew tiles in rows 0 to 2, so no address of any run
carried it. The interface allows ``tile_y`` up to 255 and ``pitch_log2`` up to 15.

Change
------

The tiles test (``tb/mulberry_tb.sv``, ``test_tiles``) ends with a surface 4,096 tiles wide (``pitch_log2`` 12,
through ``program_surfaces``, which takes the pitch as an argument now) and one tile on each slice at rows 128 and
129: tiles (0, 128) and (1, 128) begin with a load, (0, 129) and (1, 129) with a clear, and all four store. Every
load and store address of the four slices then carries bit 26 of the beat offset, and the model checks each of
them. The test's least store count goes from 37 to 41. No RTL or layout changed. The final revision's bench patch
applies to the new bench with a line offset.

So that a change of the bench alone does not run the final slice's synthesis and layout again, the final
revision's synthesis now depends on a digest of the patched RTL (``build/eco/final/rtl.md5``, in
``eco/final/final.mk``), which is rewritten only when that content changes.

Runs
----

``signoff run signoff/mulberry_ez.toml --only bench``: the tiles test passes, ``test tiles seed 1: 28358 core
cycles, 438 visible quads of 438 generated, 41 stores, 18 loads`` (37 stores and 16 loads before). On a copy of the
project whose RTL holds that bit at 0 (``(request_offset & ~32'h0400_0000)`` in the ID address), the same run
fails::

    fail run/test=tiles: BENCH FAIL L2 write to 00480000 that no store expects

Function groups on the new bench, not recorded (``--only``, the final revision's sources made again by ``make
final-sources``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Groups
     - Mutants, all / control
     - Survivors
   * - ``mulberry_ez_final``
     - bench 16 of 16, coverage 100% / 100%, mutants, gatesim 24 of 24: pass
     - 90.0% / 95.0% (90.0% / 90.0% by the design's own bench)
     - the lost reset of ``s2_valid``, the window limit, the synchronizer stage, the tile port FIFO select
   * - ``mulberry_slice_final``
     - bench 15 of 15, coverage 100% / 100%, mutants, gatesim 24 of 24: pass
     - 93.3% / 95.0% (90.0% / 95.0% by the design's own bench); RL 86.7% / 95.0%
     - ``request_staged`` stuck at 1, the lost reset of ``s3_valid``, the lane's ``writer`` stuck at 1
   * - ``mulberry_ez``
     - gatesim 24 of 24: pass; bench, coverage and mutants in the test command (below)
     - 90.0% / 95.0% (RL 90.0% / 95.0%)
     - the lost reset of ``s2_valid``, the window limit, the synchronizer stage, the tile port FIFO select
   * - ``mulberry_slice``
     - gatesim 24 of 24, coverage 100% / 100%: pass; bench and mutants in the test command (below)
     - 93.3% / 95.0% (RL 90.0% / 95.0%)
     - ``request_staged`` stuck at 1, the lost reset of ``s3_valid``, the lane's ``writer`` stuck at 1

The base levels' bench, coverage and mutants are those of the test command (``.ci/run``, which runs ``make ci``) on a
clean clone of commit ``885381f``, which adds this run: bench 16 of 16 at the block and 15 of 15 at the slice,
coverage 100% lines and branches at the block. The recorded sign-off runs (S5, T11r, F4, FT6r) and the release runs of run RL ran the
bench before this change; their layout groups do not read the bench, and their function groups were not run again
in full.

Verdict
-------

The bit-26 survivor now has a test that catches it. The other survivors stay listed in the README.
