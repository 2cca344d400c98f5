B5: in-phase rate against lane buffer depth
============================================

The in-phase goal (16 samples per clock with four lanes in phase) stays open at 14.800 (run B4). The earlier
records bound a pass of runs of R quads per slice with E entries a lane by 1,024 + 3R - 4E cycles and read from it
that twelve entries would suffice at runs of 16 with an ideal match. That bound holds, but it is not the one that
decides the goal. This run adds the bound that does and measures depth, match order and size side by side.

Bound
-----

A pass sends 4,096 quads, 1,024 on each lane. The bench divides 16,384 samples by the cycles from the pass's first
to its last accepted quad, so 16.000 means 1,024 cycles: every port accepts a quad in every cycle of the pass.

With runs of R and lane n starting n x o quads into the pattern (o is 0 or 1), lane n's first quad for slice s
(s = 1, 2, 3) is its quad number sR - n x o, and slice s can be sent nothing before cycle sR - 3o. A slice takes at
most one quad a cycle. So, by any cycle t from 3R on, the ports have accepted 4(t + 1) quads and the distributor has
sent at most 4(t + 1) - (6R - 9o) of them: the lane buffers hold at least 6R - 9o quads, whatever the match. With
4E entries in all, a pass without a stall needs

    E >= (6R - 9o) / 4

.. list-table::
   :header-rows: 1

   * - Run per slice
     - Quads held, aligned / offset 1
     - Entries a lane at least, aligned / offset 1
   * - 4
     - 24 / 15
     - 6 / 4
   * - 8
     - 48 / 39
     - 12 / 10
   * - 16
     - 96 / 87
     - 24 / 22

Eight entries are enough for runs up to 4 and not for runs of 8 or 16. Runs of 16 need 24 entries a lane even with
a perfect match, and the match must then send four quads in every cycle from cycle 48 on, with no slack for the
pass change, whose command waits in every lane until each lane's older quads for its slice have left.

Measurements
------------

``make inphase-sweep`` (``scripts/inphase_sweep.sh``) copies the RTL for each variant, sets ``LANE_ENTRIES``, and
for the rotated order lets the match search start past the last winner in every cycle instead of keeping a winner
while it stays best. Each copy runs the workload with ``+verbose`` (Verilator, seed 1, the bench's own in-phase
patterns), and each depth's top is synthesized with the flow's top settings and the base slice's views. The project's
RTL is unchanged: it keeps 8 entries and the kept order. Lowest rate of both passes and both offsets, samples per
clock, and the synthesized cell count of the top (``build/inphase/summary.txt``, run on seven threads)::

    order    entries  runs<=4   runs 8  runs 16      all  top cells
    kept     8         15.907   15.545   14.800   14.800      37309
    rotated  8         15.938   15.413   13.245   13.245          -
    kept     12        15.969   15.724   14.322   14.322      44499
    rotated  12        16.000   15.815   13.277   13.277          -
    kept     16        16.000   15.845   15.227   15.227      53461
    rotated  16        16.000   15.938   14.922   14.922          -
    kept     24        16.000   15.969   15.545   15.545      73046
    rotated  24        16.000   16.000   15.649   15.649          -
    kept     32        16.000   16.000   15.724   15.724      94947
    rotated  32        16.000   16.000   15.845   15.845          -

Every variant's runs end in BENCH PASS. The script fails when a variant's bench does not pass or an edit does not
apply: on a copy whose distributor's match order line had been changed it stopped with "match order edit failed". The rates follow the bound. Runs of 8 reach 16.000 in every pattern only
with 24 entries and the rotated order, or with 32 (the bound asks 12, where no tried match reaches it). At runs of 16 no variant reaches 16.000, not even at 32
entries a lane, four times the present buffers; at 32 entries with the rotated order the first pass reaches 16.000
aligned and 15.984 offset, and the second pass 15.845.

Size
----

The top synthesizes to 37,309 cells at 8 entries. One more entry in every lane costs 1,800 to 2,400 cells (161 bits
of storage in each of four lanes, their read path, and age and candidate logic that grows with the square of the
depth). At 24 entries, the least that runs of
16 allow, it is 73,046 cells. Sign-off's size check holds the top's synthesized netlist to 1.5 times the locked 30,000
planned cells, 45,000 (buffers and ties aside), and the top's recorded run T10 counts 34,760. The goal at runs of 16 therefore cannot be met inside
the locked cell limit with this distributor, and it is not met by the present design. Any design that meets it must
hold at least 87 quads of 161 bits (14,007 bits) in the top, against 5,152 bits in the present lane buffers.

Verdict
-------

The in-phase goal stays open in both tops' sign-off (a pending row each), with the bound and this table as its
reason. The README's earlier statement that twelve entries a lane would do at runs of 16 with an ideal match was
wrong and is replaced. No RTL changed, so no layout is affected.

Weaknesses of this run: one seed; the rotated order is the only other match tried here (the permutation search of
run B4 with a kept winner is the design's); the synthesized counts are the flow's synthesis, not the sign-off's
logic count after placement, which leaves out buffers and ties and was 2,549 lower for the present design (37,309
against 34,760 in T10).
