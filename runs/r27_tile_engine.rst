B9, B10, T13, FT8: the tile engine's link turns, staging port and response credits
===================================================================================

Two faults of the tile engine were found after T12 and FT7 were signed off. Three slices loading at an L2 read
latency that varies lost cycles on the single staging port, and the first claim on the link moved on every cycle,
so request credits returned at a period that is a multiple of four cycles always met the same slice. The change is
carried as patches on copies of the frozen sources and by an ECO on both signed-off tops (``eco/tile_engine``). The
slices are unchanged. Run B9 is the bench of the first version of the change (commit ``c231e91``), run B10 that of
this commit. Runs T13 and FT8 took the first version through its netlist edits into detailed routing and did not
finish. Nothing of the change is laid out.

Faults before the change (run B9, bench on the RTL of ``892274f``)
-------------------------------------------------------------------

``load_rate`` loads one to four slices at once with read latencies drawn at random from 20 to 60, 1 to 40 and 10 to
14 cycles (three draws each), each load held to 512 cycles plus its highest latency plus the pipeline's 40, in cycles
from its first read to its visible quad. ``tiles`` stores four tiles and then loads them while L2 returns one request
credit every 4, 8, 12, 16 and 13 cycles, and checks that no slice sends twice in four beats while another waits.

.. list-table::
   :header-rows: 1

   * - Read latency
     - One slice
     - Two slices
     - Three slices
     - Four slices
     - Bound
   * - 20 to 60
     - 642 to 655
     - 744 to 812
     - 850 to 1,002
     - 584
     - 612
   * - 1 to 40
     - 624 to 635
     - 720 to 793
     - 824 to 987
     - 564
     - 592
   * - 10 to 14
     - 567 to 572
     - 614 to 695
     - 653 to 951
     - 538
     - 566

With credits every 8, 12 or 16 cycles one slice sent up to 252 store beats in a row, and 751 of 1,008 checked store
beats were out of turn.

First version (run B9 at ``c231e91``)
-------------------------------------

The first version gave a read that refills an unpack register the staging port first, with the beat to be written
held in a register of one beat (``held_data``), returned a response credit as a beat entered an unpack register, and
passed the first claim on the link to the slice after the one granted, granting only the slice with the first claim.
One and four slices then met the bound and no slice sent twice in four beats, but three slices loading at drawn
latencies still took 749 to 923 cycles, and the new claim rule cost a load beside stores a third of its rate. A store
whose pack register filled on the load's turn took that turn, since pack registers fill every fifth cycle, and the
load waited four more cycles. The bench gained loads beside stores: one to three slices load while the others store
a tile without quads, ended 40 cycles before the loads begin, at latencies 1 and 20 and drawn from 20 to 60 and 1 to
40. On the first version every one of these loads misses:

.. list-table::
   :header-rows: 1

   * - Read latency
     - 128th response
     - Visible quad
     - Bound
   * - 1
     - 761
     - 777
     - 553
   * - 20
     - 780
     - 796
     - 572
   * - 20 to 60
     - 805 to 819
     - 825 to 881
     - 612
   * - 1 to 40
     - 781 to 798
     - 806 to 867
     - 592

The same for one, two and three slices loading. The stores beside them took 1,420 to 1,427 cycles from their end
commands. A probe of the first version's staging over its three rounds of three slices at 20 to 60 (1,152 beats)
counted 30 beats that bypassed staging, and 973 writes and 935 reads of the port in 2,126 cycles of loading. Once a
beat of a slice is staged, every later beat of it is, because the slice's beats arrive at its unpack rate and the
queue never drains.

Change (run B10)
----------------

Arbitration. A load in its own slice's turn goes ahead of every store. A slice may send only when every slice that
waited at its last beat has sent since (``passed``, one bit for each pair of slices). The other cycles go to stores,
with the first claim among them passing to the slice after the one granted. The load beside stores therefore reads in
every turn, and the link-turn rule holds by the ``passed`` bits whatever the pace of the request credits.

Response credits. The block paces the credits so that beats wait in L2 rather than in staging. A granted read waits
for its credit, and the credit goes back only when the beat would reach the slice's unpack register as it empties:
four cycles for each beat of the slice that is allowed and not yet unpacked, plus what is left in the unpack
register, must not exceed the credit round trip. The round trip is measured one credit at a time, from the credit to
its response. When no granted read waits, credits go back ahead of the reads, as many as the round trip has cycles and
only while nothing is staged, so that a short read latency is not lengthened to the round trip, and while no load runs
every credit goes back. The first read of a load that waits for a credit gets it at once, so that the measure follows
a change of L2 between loads.

Tried and dropped on the way, each on the full ``load_rate`` run: taking the shortest round trip ever seen (a load
after a short turnaround then read at one beat in 13 cycles under a turnaround of 10), setting the estimate high
between loads or letting the first round trip's wait raise it (three slices at drawn latencies 6 to 7 cycles over
their bound, and up to 230 over beside a store), and letting credits go freely while nothing is staged (150 misses).

Results (run B10)
-----------------

``signoff run signoff/mulberry_ez_tile.toml --only bench`` and the same on ``mulberry_ez_final_tile``, at the
patches of this commit, one core each::

    OPEN  bench        15 of 16 items passed, 74 s
            fail run/test=load_rate: BENCH FAIL 1 of 4 slices loading, read latency 100, turnaround 40: slice 0
            visible quad 658 cycles after its first read, bound 652 (512 + 100 + 40)
    figures: bench_samples_per_clock=16 bench_tile_swap_cycles=1823 bench_inphase_samples_per_clock=14.642
             bench_quad_latency_cycles=10

Cycles from a load's first read to its visible quad, over the three draws:

.. list-table::
   :header-rows: 1

   * - Read latency
     - One slice
     - Two slices
     - Three slices
     - Four slices
     - Bound
   * - 20 to 60
     - 584 to 586
     - 584 to 586
     - 586 to 599
     - 584
     - 612
   * - 1 to 40
     - 563 to 568
     - 569 to 573
     - 571 to 577
     - 564
     - 592
   * - 10 to 14
     - 540
     - 541 to 546
     - 551 to 555
     - 538
     - 566

Loads beside stores:

.. list-table::
   :header-rows: 1

   * - Read latency
     - One load, three stores
     - Two loads, two stores
     - Three loads, one store
     - Bound
   * - 1
     - 525
     - 525
     - 525
     - 553
   * - 20
     - 544
     - 544
     - 544
     - 572
   * - 20 to 60
     - 584 to 585
     - 584 to 590
     - 594 to 599
     - 612
   * - 1 to 40
     - 564 to 567
     - 566 to 574
     - 577 to 584
     - 592

The stores beside them end 1,325 to 1,327 cycles after their end commands beside one load, 1,378 to 1,381 beside
two and 1,483 to 1,488 beside three, since three loads leave a store only its own slice's turn. Steady latencies of
1, 20 and 100 give 525, 544 and 624 cycles for one to four slices, as in run B8, and every link-turn round has no
beat out of turn. Where four loads begin with four stores at latency 20, the loads have their last beat 528 cycles
after their first reads and the stores end 1,804 cycles after their end commands (a probe of the bench with that
case, not kept).

Every other bench run passes at both revisions, the final one built with ``MULBERRY_FINAL``. ``load_rate`` run
directly with seeds 2, 3 and 4 on the base revision gives the same single miss, and its closest pass in every seed
is one load at read latency 1 and turnaround 40, one cycle inside its bound (552 against 553).

The changed top synthesizes (``make tile-synth``, on one core) to 40,198 cells outside the slices, against 38,700 for
T12's top, and sign-off's size group passes on that netlist.

What fails or did not run
-------------------------

- One ``load_rate`` round misses in both revisions: one slice at read latency 100 and an L2 response turnaround of 40,
  right after a round at a turnaround of 10, shows its quad 658 cycles after its first read (bound 652). At a steady
  turnaround the same load takes 624. The first credit of the load is out for 64 cycles, since its read's data is
  ready only after the 100 cycles of latency, and meanwhile the later reads' credits follow the round trip of 12
  cycles measured before, so they go back late once. The same load at a turnaround of 40 after one of 1 or 10 at
  read latencies 1 and 20 passes (552 and 552, bounds 553 and 572).
- Sign-off's coverage and mutant groups of both changed configurations stop on that miss ("with no mutant on, run
  test=load_rate ... does not pass") and have not run (``signoff/pending``).
- The ECO on T12 and FT7 (runs T13 and FT8) was started on the first version: 3,312 cells created and 2,497 removed
  on the base top, the route ending its first detailed-route iteration. Those runs did not finish and their
  databases are gone. Nothing of this version is laid out, signed off, checked or delivered.
