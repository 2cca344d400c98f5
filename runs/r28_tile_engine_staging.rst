B11: the tile engine's unpack sources and the round trip between loads
======================================================================

Run B10's engine (commit ``c7c9f61``) passed its bench but for one ``load_rate`` round. Sign-off runs ``load_rate``
with seed 1 only, and the bench draws its L2 read latencies from its seed. Run with seeds 1 to 16, the same engine
misses in every seed, and in three of them three slices loading at latencies drawn from 20 to 60 fall to a rate of one
beat in two cycles. Run B11 mends both in ``eco/tile_engine/rtl.patch``, gives the bench twice the three-slice rounds
at drawn latencies, and runs the bench, coverage and mutants of both changed configurations and ``load_rate`` with
16 seeds on both revisions. Nothing of the change is laid out.

The seed runs
-------------

``scripts/load_rate_seeds.sh SRC OUT FIRST LAST`` (``make load-rate-seeds``) builds the bench of one source tree with
Verilator and runs ``load_rate`` with ``+seed=N`` for each seed, eight at a time. For each seed it lists the rounds,
the rounds that miss and the smallest margin from visible quad to bound, and it fails when a seed misses or a run
gives no verdict or no round.

On the sources of ``c7c9f61`` (``rtl/``, ``tb/``, ``model/`` and ``models/`` with that commit's two patches), seeds 1
to 16::

    seed rounds missed smallest_margin verdict
    1 87 1 -6 FAIL
    3 87 2 -217 FAIL
    6 87 2 -214 FAIL
    15 87 2 -217 FAIL
    0 of 16 seeds pass

Every seed misses the round at read latency 100 and turnaround 40 after a turnaround of 10 (658 against 652), the
miss that B10 listed. In seeds 3, 6 and 15 one round of three slices at 20 to 60 also takes 824 to 829 cycles from
first read to visible quad against 612, and its 128th response comes 806 to 811 cycles after the first read.

Causes
------

Three slices at drawn latencies. The four unpack registers took their beats from one shared source, the response
register or the staging read, so a response could not bypass staging in a cycle in which a staged beat entered
another slice's register. In the rounds that fail, one such meeting stages a beat, whose read then meets the next
slice's response, and the pattern holds: a trace of one of them (scratch instrumentation, not kept) shows 363 of its
384 responses staged for that reason alone, each slice's register refilled every six cycles instead of four, and the
response credits held back while the reads ran to the 32-beat window.

The round after a turnaround change. The engine paces response credits by the credit round trip that it measured
last. The first credit of a load is out until its read's data is ready, 100 cycles after the read, and meanwhile the
later credits follow the 12-cycle round trip of the loads before, so they go back late once (B10's record).

Change
------

- Each unpack register takes its beat from the response register or from the staging read by a multiplexer of its
  own, so a response bypasses staging whenever its slice's register empties and nothing older of that slice waits,
  also in a cycle in which a staged beat enters another slice's register.
- While a credit's response is out longer than the round trip measured last and at most one slice loads, the
  estimate follows the count of that credit. Beats that one slice receives early take one staging write and one read
  in four cycles, which the port carries. With several slices loading the estimate waits for the response: raising
  it then lets the beats of several slices come together (the runs tried on the way, below).
- The bench runs six rounds instead of three of three slices loading at each drawn latency range
  (``LOAD_DRAWS_THREE``). With seed 1 it then meets the pattern above on the unchanged shared source.

Tried on the way, each with ``load_rate`` at seeds 1 to 16 on scratch copies (not kept): letting the estimate follow
the count whatever the number of slices, or only in a load's first round trip, gives 111 missed rounds (three slices
at drawn latencies up to 18 cycles over, two slices beside two stores up to 7). The estimate rule alone, with the shared source, leaves 10 missed rounds in 7 of 16 seeds, each
the pattern above (209 to 229 cycles over): that is the bad input of the seed runs below.

Results (run B11)
-----------------

Seed runs, ``make load-rate-seeds`` on the patches of this commit, both revisions (the final one built with
``MULBERRY_FINAL``)::

    scripts/load_rate_seeds.sh build/eco/tile/src build/eco/tile/seeds/base 1 16
    16 of 16 seeds pass
    scripts/load_rate_seeds.sh build/eco/tile/final_src build/eco/tile/seeds/final 1 16 MULBERRY_FINAL
    16 of 16 seeds pass

Both revisions give the same cycles. The rounds closest to their bounds over the 16 seeds, from first read to
visible quad:

.. list-table::
   :header-rows: 1

   * - Round
     - Rounds
     - Cycles
     - Bound
   * - one slice, latency 1, turnaround 40
     - 16
     - 552
     - 553
   * - one slice, latency 100, turnaround 40 after turnaround 10
     - 16
     - 624
     - 652
   * - two slices, 20 to 60
     - 48
     - 584 to 600
     - up to 612
   * - three slices, 20 to 60
     - 96
     - 585 to 603
     - up to 612, at least 9 inside
   * - three slices, 1 to 40
     - 96
     - 564 to 584
     - up to 592, at least 8 inside
   * - three slices, 10 to 14
     - 96
     - 544 to 559
     - up to 566, at least 7 inside
   * - three loads beside one store, 20 to 60
     - 48
     - 584 to 602
     - up to 612
   * - three loads beside one store, 1 to 40
     - 48
     - 563 to 582
     - up to 592

Bad input, ``make load-rate-seeds-bad``: the base sources with ``tests/cases/tile_engine/shared_unpack_source.patch``,
which gives the unpack registers one shared source again::

    1 96 4 -217 FAIL
    9 of 16 seeds pass

and the make target passes because the script fails.

Sign-off, ``signoff run signoff/mulberry_ez_tile.toml --only lock,design,bench,coverage,mutants`` and the same on
``mulberry_ez_final_tile``, at the patches of this commit, beside the ``make signoff`` chain (excerpts)::

    mulberry_ez_tile
    PASS  bench        16 of 16 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 80 s        (lines 100.0%, branches 100.0%)
    PASS  mutants      2 of 2 items passed, 579 s       (all 93.3%, control 95.0%)
    mulberry_ez_final_tile
    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 86 s        (lines 100.0%, branches 99.7%)
    PASS  mutants      2 of 2 items passed, 605 s       (all 93.3%, control 95.0%)
    figures: bench_samples_per_clock=16 bench_tile_swap_cycles=1823 bench_inphase_samples_per_clock=14.642
             bench_quad_latency_cycles=10
    SIGNOFF PARTIAL (the other groups need the layout)

The survivors that the reports name lie outside the tile engine: slice 0's lost reset of ``s2_valid``, the second
stage of the ring bridge's write pointer synchronizer, and the term ``2'(i) == fifo_count - 2'(fifo_pop)`` of the
tile port's FIFO capture stuck at 1. With the ``load_rate`` miss gone, ``signoff/pending`` has no row for the changed
configurations.

The workload's figures are B10's: ``bench_tile_swap_cycles`` 1,823 and ``bench_inphase_samples_per_clock`` 14.642.
Every other bench run of both revisions also passes in a direct Verilator run of this commit's sources (scratch
build, not kept), among them ``random`` with seeds 2 and 7 and the final revision's ``stencil_random`` with seed 7.

The changed top synthesizes (``make tile-synth`` on the base slice's views of the ``make signoff`` chain, eight
threads) to 41,228 cells in Yosys's statistics. ``signoff run signoff/mulberry_ez_tile.toml --only size`` counts
41,222 outside the slices (``synth_cells``) and passes. B10's version gave 40,198 (``r27_tile_engine.rst``): the
unpack registers' own source multiplexers and their selects add about a thousand cells. The same on
``mulberry_ez_final_tile``, with the final slice's views, counts 41,222 and passes.

What fails or did not run
-------------------------

- Nothing of the change is laid out. The ECO on T12 and FT7 (``eco/tile_engine/tile.mk``), its recorded sign-off,
  own checks, release runs and hand-off views wait for T12 and FT7, which ``make signoff`` is rebuilding in an empty
  build folder.
- One load at read latency 1 and turnaround 40 is one cycle inside its bound in every seed (552 against 553), as in
  B10.
- While several slices load, a credit round trip that grows between loads is still learned only when the first
  credit's response returns. The bench runs turnarounds above 10 only with one slice loading, since 16 credits carry a
  response a cycle only on a round trip under 16 cycles.
- In a burst of responses with the held register full, staging writes go ahead of the reads that refill unpack
  registers. The runs above show no round that this costs beyond its bound, but no run measures it on its own.
