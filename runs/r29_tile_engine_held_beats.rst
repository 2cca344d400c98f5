B12: the tile engine's held beats under slow response turnarounds
=================================================================

Run B11's engine (commit ``2177b64``) passes ``load_rate`` with seeds 1 to 16, whose drawn-latency rounds all run with
an L2 that uses a returned response credit on the cycle it arrives. The interface lets L2 use it later. Run B12 adds
rounds in which L2 uses each returned credit a fixed 4 to 12 cycles after it comes back, finds B11's engine missing
them in every seed, mends the engine in ``eco/tile_engine/rtl.patch``, and runs the bench, coverage and mutants of both
changed configurations and ``load_rate`` with 16 seeds on both revisions. Nothing of the change is laid out.

The new rounds
--------------

``load_rate`` runs two rounds each of two and of three slices loading at read latencies drawn from 20 to 60, with a
response turnaround (``response_turnaround`` of the bench's L2: cycles from ``l2_rsp_credit`` to the response that it
allows) of 4, 6, 8, 10 and 12 held for the whole load, 20 rounds in all, each load held to 512 cycles plus its highest
read latency plus 40, as every ``load_rate`` round. Up to a round trip of 16 cycles, 16 credits carry a response a
cycle.

On B11's engine with this commit's bench (``scripts/load_rate_seeds.sh`` on a scratch tree of the frozen sources, B11's
``rtl.patch`` and this commit's ``bench.patch``), seeds 1 to 16::

    0 of 16 seeds pass

.. list-table::
   :header-rows: 1

   * - Rounds (16 seeds)
     - Cycles, first read to visible quad
     - Bound
   * - two slices, turnaround 4
     - 585 to 706
     - up to 612
   * - two slices, turnaround 12
     - 588 to 663
     - up to 612
   * - three slices, turnaround 4
     - 586 to 706
     - up to 612
   * - three slices, turnaround 8
     - 591 to 685
     - up to 612

Cause
-----

B11's engine returns a granted read's credit when the beat would reach its slice's unpack register as that register
shows its last word, one measured round trip later, and a beat can bypass staging only in that one cycle. A trace of
one round (two slices, turnaround 4, 701 cycles, seed 4; scratch instrumentation, not kept) shows the lock that follows
one late or early beat: a beat that comes a cycle early finds its register with two words left and is written to
staging; its staging read can come only in the next cycle, so it enters a cycle late and the register stands empty for
a cycle. The credits of the following beats went back on the old timing, so each of them comes a cycle early in turn,
is staged and enters a cycle late. From the first such beat to the end of the load the slice held four words in five
cycles (slice 0 of that round: 99 empty cycles). At most one credit goes back a cycle, in the order of the reads, so a
credit that waits behind another's starts such a lock as well as a beat early by a cycle.

Change
------

- A beat that cannot enter its unpack register and is its slice's next beat (nothing older of the slice staged or
  being read) waits in the held register, the one-beat register that already held a beat while a read took the
  staging port, and enters from there as soon as the register frees, without a staging write or read. A beat up to
  three cycles early then enters on time, and a late beat costs its slice its lateness once.
- With that, the unpack registers share one source again (the staging read, else the held register, else the response
  register), as in the delivered engine: a response that meets a staged beat entering another slice's register waits
  in the held register instead of being staged. B11's source multiplexer for each register is gone.
- When the held register waits for its own slice's register and a beat of another slice arrives that cannot enter,
  the new beat is written to staging and the held one stays. A beat of the same slice behind it sends the held beat
  to staging first, to keep the slice's order.
- The credit rule is B11's, without slack.

Tried on the way, each on scratch copies (not kept), with ``load_rate`` at seeds 1 to 4 or 1 to 16 and the new rounds:

- Slack on the credit rule without the held entry: 2 cycles left 16 of 160 turnaround rounds and 7 of 384
  ``load_rate`` rounds missed; 4 cycles put every slice's beats into staging and missed 60 rounds, three slices up to
  85 cycles over, since each staged beat takes two accesses of the single port.
- Slack with the held entry: 1 cycle missed 2 of 1,536 ``load_rate`` rounds (three loads beside a store, up to 3
  over), 2 cycles 1. Every beat then waits in the one held register, and three slices meet there.
- A measure of the round trip that keeps the longest of a load's samples, or follows them up at once and down slowly,
  or steps up and down as a quantile: each misses held-turnaround or turnaround-1 rounds (up to 207 cycles over where
  a sample taken while the read's data was not yet ready lifts the measure), and none meets the drawn turnaround below.
  A count of late beats that widens the rule missed up to 171 cycles over.
- A source multiplexer for each unpack register with the held entry: over 16 seeds the closest round of each kind
  lies within 4 cycles of the shared source's, so the shared source, with fewer cells, stays.

Results (run B12)
-----------------

Seed runs, ``make load-rate-seeds`` on the patches of this commit, both revisions (the final one built with
``MULBERRY_FINAL``)::

    scripts/load_rate_seeds.sh build/eco/tile/src build/eco/tile/seeds/base 1 16
    16 of 16 seeds pass
    scripts/load_rate_seeds.sh build/eco/tile/final_src build/eco/tile/seeds/final 1 16 MULBERRY_FINAL
    16 of 16 seeds pass

Both revisions give the same cycles, 116 rounds a seed. The rounds closest to their bounds, from first read to
visible quad:

.. list-table::
   :header-rows: 1

   * - Rounds (16 seeds)
     - Cycles
     - Closest to its bound
   * - one slice, latency 1, turnaround 40
     - 552
     - 1 (bound 553)
   * - two slices, 20 to 60, turnarounds 4 to 12
     - 583 to 601
     - 11
   * - three slices, 20 to 60, turnarounds 4 to 12
     - 583 to 601
     - 11
   * - two slices, 20 to 60, turnaround 1
     - 583 to 598
     - 14
   * - three slices, 20 to 60, turnaround 1
     - 583 to 593
     - 19
   * - three slices, 1 to 40
     - 563 to 573
     - 19
   * - loads beside stores, all rounds
     - 525 to 597
     - 13
   * - four slices, 20 to 60
     - 584
     - 28

Steady latencies of 1, 20 and 100 give 525, 544 and 624 cycles for one to four slices, as in B11. Where four loads
begin with four stores at latency 20 (a probe of the bench, not kept), the loads have their last beat 528 cycles after
their first reads and the stores end 1,804 cycles after their end commands, as with B10's and B11's engines.

Bad input, ``make load-rate-seeds-bad``: the base sources with ``tests/cases/tile_engine/no_held_entry.patch``, in
which no beat waits in the held register for its unpack register::

    1 of 16 seeds pass

(up to 229 cycles over), and the make target passes because the script fails.

Sign-off, ``signoff run signoff/mulberry_ez_tile.toml --only lock,design,bench,coverage,mutants`` and the same on
``mulberry_ez_final_tile``, at the patches of this commit, beside the ``make signoff`` chain (excerpts)::

    mulberry_ez_tile
    PASS  bench        16 of 16 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 231 s       (lines 100.0%, branches 100.0%)
    PASS  mutants      2 of 2 items passed, 981 s       (all 93.3%, control 95.0%)
    mulberry_ez_final_tile
    PASS  bench        16 of 16 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 241 s       (lines 100.0%, branches 99.7%)
    PASS  mutants      2 of 2 items passed, 1018 s      (all 93.3%, control 95.0%)
    figures: bench_samples_per_clock=16 bench_tile_swap_cycles=1823 bench_inphase_samples_per_clock=14.642
             bench_quad_latency_cycles=10
    SIGNOFF PARTIAL (the other groups need the layout)

The survivors that the reports name are B11's three, outside the tile engine: slice 0's lost reset of ``s2_valid``, the
second stage of the ring bridge's write pointer synchronizer, and the term ``2'(i) == fifo_count - 2'(fifo_pop)`` of the
tile port's FIFO capture stuck at 1. The draws of 51 mutants each hold four of the tile engine's, none of them in the
held entry's conditions. The bench runs took 50 s in all against sign-off's 40 s guide (its note: over 40 s makes gate
simulation and mutants slow).

Hand mutants of the held entry (scratch copies of the base sources, not kept), each run with ``load_rate``, ``tiles``,
``random`` seed 7, ``workload`` and ``hazard``: entry two words early, the staged-count decrement on entry removed,
a response bypassing while the held beat enters, a new beat of the held beat's own slice written ahead of it, and a
held beat written to staging while it waits for its register each fail at least one run. Two survive, and each
changes only where a beat waits, not what enters its register: ``held_oldest`` without its ``~reserved`` term (the
held entry is blocked by the shared source in the only cycle in which that term is set) and ``new_parkable`` without
its staged-count term (a beat behind staged beats passes through the held register before its staging write). Their
``load_rate`` rounds at seed 1 take 80 and 36 cycles more in all than the design's, every round inside its bound.

The changed top synthesizes (``make tile-synth`` on the base slice's views of the ``make signoff`` chain) to 40,880
cells in Yosys's statistics. ``signoff run signoff/mulberry_ez_tile.toml --only size`` counts 40,874 outside the slices
(``synth_cells``) and passes. B11's version gave 41,222 and B10's 40,198: the shared unpack source takes back B11's
four source multiplexers, and the held entry's select adds to the shared one. The same on ``mulberry_ez_final_tile``,
with the final slice's views, counts 40,874 and passes (a first run there, started while the chain was still writing
those views, stopped on the missing fast view; the run after it passed).

Drawn turnaround
----------------

``make load-turnaround-drawn`` runs the bench's ``load_turnaround_drawn`` (not among the sign-off runs) with seeds 1 to
8 on both revisions: eight rounds each of two and three slices at latencies drawn from 20 to 60, with L2 drawing for
each returned credit the cycles until it uses it, from 4 to 12, so that the round trip changes from one credit to the
next. Both revisions::

    0 of 8 seeds pass

Two slices take 637 to 707 cycles and three 621 to 691, every load over its bound, by up to 95 cycles. The engine paces
credits by the round trip measured last, one credit at a time, so a beat whose round trip is longer than that comes
late. Pacing by a fixed round trip of 14 cycles, about the longest here (a scratch copy, with 40 such rounds a seed
at seeds 1 to 16), still misses 360 of 640 rounds, by up to 52 cycles: the beats that then come early are more than
the one held register and the single staging port carry. The measures tried above miss 502 to 640 of them. The
target fails while the loads miss, and the README lists it as open.

What fails or did not run
-------------------------

- Nothing of the change is laid out. The ECO on T12 and FT7 (``eco/tile_engine/tile.mk``), its recorded sign-off,
  own checks, release runs and hand-off views wait for T12 and FT7, which ``make signoff`` is rebuilding in an empty
  build folder.
- ``load_turnaround_drawn``: every load misses (above).
- Two hand mutants of the held entry survive the bench (above); no bench check measures the cycles that they cost.
- One load at read latency 1 and turnaround 40 is one cycle inside its bound in every seed (552 against 553), as in
  B10 and B11.
- While several slices load, a credit round trip that grows between loads is still learned only when the first
  credit's response returns.
