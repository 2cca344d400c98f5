B7: tests and proofs for the mutant survivors
=============================================

The release runs of run RL (``r20_signoff_release.rst``) and the function runs of run B6 (``r21_far_tiles.rst``)
left five mutants that no test caught and whose reachability had not been analysed. Three of them show at the
ports, and the latency run now catches them. The other two show at no port, and each has a proof. No RTL, constraint
or layout changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Drawn at
     - Answer
   * - the in-flight window's limit cut from 12 to 4 (bit 3 of the constant in ``window_full``)
     - both tops, slice 2
     - latency run, rate through output stalls
   * - bit 33 of output entry 7 stuck at 1 (``coverage[1]``)
     - final slice
     - latency run, output queues filled
   * - ``s2_reader`` stuck at 1
     - final top, slice 1
     - latency run, output queues filled
   * - the lane's ``writer`` stuck at 1 in ``writer & covered``
     - both slices
     - proof ``lane_writer``
   * - the tile port's ``request_staged`` stuck at 1 as the load condition of the request registers
     - both slices
     - proof ``request_staged``

Output stalls
-------------

A quad is in flight from issue at S1 until it retires at S3, or in pass 2 when it leaves the output queue. The
window of 12 lets the queue take about ``IN_FLIGHT_QUADS - 4`` quads while the merge withholds credits, so issue
goes on through short output stalls (Mulberry-EZ plan, In-flight window). A window of 4 keeps every result right and
only stops issue sooner, so no test with a correctness check could see it, and no run measured a rate under output
stalls.

The other two mutants need a full output queue. The only run that fills one is ``stalls``, which the final
configurations keep in their extra bench, and a release draw reads only the design's bench. With ``s2_reader`` at 1
every empty S3 cycle retires as an invisible pass-2 quad, so the window count falls below the quads in flight, and a
full queue then takes a thirteenth quad over an unsent entry. Entry 7 shows its bit only when a quad that waits there
has sample 1 not visible.

The latency run (``test_latency``) now goes on with two parts, and it is in the design's bench at all four
configurations:

- ``measure_stall_rate``: one tile per slice, each slice on its own lane with no gaps. Each of 256 positions gets four
  quads with one coverage (half of them partial) at rising depths, so exactly one pass-2 quad in four is visible and
  the four slices make one visible quad a clock. All shader lanes are blocked for 44 cycles in every 84. The merge
  buffers and skids hold 24 visible quads (4 x 4 + 4 x 2) and each queue about 8 more at a window of 12, so issue
  goes on through 56 cycles of stall, and pass 2 must keep 16 samples a clock less two cycles of lane skew
  (16 x 1,024 / 1,026 = 15.969). A window of 4 covers only the 24 cycles that the top holds.
- ``fill_output_queue`` once on each slice, 37 all-visible quads behind blocked shader lanes, as in the stalls run.

The run grows from 2,071 to 8,231 core cycles, and the bench as a whole from 263,154 to 269,314 (2.3%). On these
runs the cores were shared with other jobs, and the latency run took 0.8 to 1.5 s of wall time (0.08 s before, on
an unloaded core). The final revision's bench patch was regenerated for the new line numbers and applies without
offset.

``tests/mutants/run_mutant.sh`` copies the project into ``build/mutants``, applies one mutant as a patch (to the
final sources for a final configuration), runs ``signoff run CONFIG --only bench`` there and passes only when the
named run fails. The patches select the drawn instance by its hierarchical name, so each copy holds exactly the
mutant that sign-off drew. ``make mutant-tests`` runs all five:

.. list-table::
   :header-rows: 1

   * - Copy
     - Bench
     - First error of the latency run
   * - ``window_limit``, ``mulberry_ez``
     - 15 of 16
     - ``pass 2 through output stalls at 13.563 samples per clock, below 15.969``
   * - ``window_limit``, ``mulberry_ez_final``
     - 15 of 16
     - the same
   * - ``output_entry_bit``, ``mulberry_slice``
     - 13 of 15 (latency and stalls fail)
     - ``unexpected visible quad on lane 1: tile (0,2) quad (14,3) cov 1111 id 0000116d``
   * - ``output_entry_bit``, ``mulberry_slice_final``
     - 14 of 15
     - the same
   * - ``pipeline_reader``, ``mulberry_ez_final``
     - 15 of 16
     - ``visible quads of tile (1,4) not drained``

On the design the run prints ``stall rate: 4096 pass-2 quads in 1024 cycles, 16.000 samples per clock`` and
``FIGURE quad_latency_cycles 10`` at every configuration.

The lane's writer term
----------------------

``write_lane`` is ``writer & covered & test_pass`` (in the final revision also ``& stencil_pass``). With ``writer``
at 1, a pass-2 quad or a command in S2 computes a depth write. Every use of the result is gated by the writer of the
same quad: the RAM and ID write enables by ``s3_writer``, the stencil write by ``s2_stencil_update``, and forwarding
by ``s2_writer`` and ``s3_writer`` in the tracker. So the result is never used, and sign-off's own proof on the
whole slice did not decide it in its time.

``tests/formal/lane_writer.sby`` builds a miter of the tracker, the S2 and S3 control and the four lanes
(``lane_writer_core``) against four more copies, each with the mutant in one lane. All copies get the same S1
items, tile state and RAM read data. That stands for one RAM image, which holds while the copies write the same
words, since a read returns data one edge after the writes it can see. The assertions compare every output that the
rest of the slice reads: the selects, writers, window count, RAM and ID write enables, write data under its enable,
mark clears, retirement, end of store and the visible quad under ``vis_push``. Registers start at zero, as in
sign-off's own mutant proofs.

The proof is one make target, ``make proof-lane-writer`` (tasks ``base`` and ``final``), and
``make proof-lane-writer-bad`` runs the task ``bad`` with a mutant that writes uncovered samples instead
(``tests/cases/formal/lane_covered.patch``).

The request registers
---------------------

A request's store bit and addresses are loaded from ``request_store``, ``depth_base``, ``id_base`` and
``tile_offset`` of ``request_buffer`` in the cycle of ``request_staged``. With the condition at 1 they load in every
cycle. The tile engine takes them only on the transfer (``tile_req_valid`` and ``tile_req_ready``), and inside the
slice ``tile_req_store`` is read only there too. The mutant can therefore show only if one of those sources changes
between ``request_staged`` and the transfer, and a store is the case to watch, because ``store_active`` is set when
the request is staged. If ``tile_store_done`` came before the transfer, the buffer would become free, the next begin
would capture new bases into it, and the mutant would send them.

``tests/formal/request_staged.sby`` reads the whole slice and cuts free the input buffer's head, the window count,
the output queue's send and data, the RAMs, the clock gates and the state captured at begin. A free signal takes
every value that the design can give it, so every claim and capture of the design stays possible. It asserts that
while ``request_staged`` or ``tile_req_valid`` is high (outside reset) there is no new request and no begin capture
into ``request_buffer``. A captured register changes only on an edge where its clock gate is enabled by that capture
or by reset, and a reset also clears the request, so the sources are stable from staging to transfer and the
design's registers equal the mutant's in every cycle with ``tile_req_valid`` high. While it is low the mutant's
``tile_req_depth_addr`` and ``tile_req_id_addr`` do follow the captured state, which the interface leaves undefined
and the engine does not read. The assumptions are interface rules: a reset at the start, the items that leave the
input buffer in command order (begin, its quads and pass change, its end, no code above 4), and ``tile_store_done``
only for a store that the engine has taken.

``make proof-request-staged`` runs the tasks ``base`` and ``final``, and ``make proof-request-staged-bad`` runs the
task ``bad``, which drops the store rule. Without the command-order rule an early trial also failed, with two ends
of one tile in a row.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - ``lane_writer`` base
     - ``DONE (PASS, rc=0)``, abc pdr ``Property proved``
     - 16 s
   * - ``lane_writer`` final
     - ``DONE (PASS, rc=0)``
     - 23 s
   * - ``lane_writer`` bad
     - ``DONE (FAIL, rc=2)``, ``Assert failed in lane_writer_miter`` (RAM write enables) in frame 2
     - 3 s
   * - ``request_staged`` base
     - ``DONE (PASS, rc=0)``
     - 12 to 77 s
   * - ``request_staged`` final
     - ``DONE (PASS, rc=0)``
     - 9 s
   * - ``request_staged`` bad
     - ``DONE (FAIL, rc=2)``, asserted in frame 9
     - 1 s

A first version of the request proof kept the data registers and the clock gates, with ``multiclock on``. abc pdr
was still at frame 5 after 15 minutes and was stopped.

Runs
----

``signoff run signoff/NAME.toml --only bench`` on the design, not recorded:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
   * - ``mulberry_slice``
     - ``PASS bench 15 of 15 items passed``
   * - ``mulberry_ez``
     - ``PASS bench 16 of 16 items passed``; ``bench_samples_per_clock=16``, ``bench_quad_latency_cycles=10``
   * - ``mulberry_slice_final``
     - ``PASS bench 15 of 15 items passed``
   * - ``mulberry_ez_final``
     - ``PASS bench 16 of 16 items passed``

Mutants
-------

``signoff run signoff/NAME.toml --only bench,mutants`` after these changes, one draw each (not a release draw,
so the final slice's extra bench counts), not recorded:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all / control
     - Survivors
   * - ``mulberry_slice``
     - 93.3% / 95.0% (28 of 30, 3 proved equivalent; 19 of 20)
     - ``request_staged`` stuck at 1, the lost reset of ``s3_valid``, the lane's ``writer`` stuck at 1
   * - ``mulberry_slice_final``
     - 93.3% / 95.0% (28 of 30, 3 proved equivalent; 19 of 20)
     - the same three
   * - ``mulberry_ez``
     - 93.3% / 95.0% (28 of 30, 1 set aside; 19 of 20)
     - the lost reset of ``s2_valid``, the synchronizer stage, the tile port FIFO select
   * - ``mulberry_ez_final``
     - 93.3% / 95.0% (28 of 30, 1 set aside; 19 of 20)
     - the same three

At both tops the window limit is now caught (``caught,test=latency`` in ``mutants.csv``), and at the final top also
``s2_reader``. In B6 and RL the window limit survived at both tops (90.0% of all mutants). At the slices the draw is
the one of B6, and its survivors are the two that the proofs above cover and the lost reset of ``s3_valid``, which
keeps its written reason. Sign-off does not read the proofs, so it still lists them. Bit 33 of output entry 7 was
drawn only in the release draw of the final slice, and a release run cannot be limited to these groups (``SIGNOFF
ERROR: a release runs every check: drop --only``), so only the mutant copy shows it caught. The mutant groups took
619 s, 393 s, 661 s and 795 s (slices, then tops) on cores that other jobs shared.

From a fresh clone of commit ``08ac7d5``, ``make mutant-proofs`` passed (both bad tasks failed as they should) and
``make mutant-tests`` caught all five copies, each by the latency run. Where the run ends on the watchdog, its first
error is the one in the table above::

    MUTANT CAUGHT window_limit_mulberry_ez by run latency: BENCH FAIL pass 2 through output stalls at 13.563 samples per clock, below 15.969
    MUTANT CAUGHT output_entry_bit_mulberry_slice by run latency: BENCH FAIL watchdog: no transfer on any port for 6000 core cycles
    MUTANT CAUGHT pipeline_reader_mulberry_ez_final by run latency: BENCH FAIL watchdog: no transfer on any port for 6000 core cycles

Not run
-------

Afterwards, on release 1.0's databases and the new bench, ``signoff run --only coverage,gatesim`` passed at the base
slice and both final configurations and ``--only gatesim`` at the base top (coverage 100% of lines and branches by
the design's own bench where sign-off gives it, gatesim 24 of 24 at each), and the test command passed on a clean
clone. None of these runs was recorded. On the same databases ``signoff run --release`` then gave SIGNOFF PASS at both
slices (29 groups at the base slice, 30 at the final one), whose draws leave the lost reset of ``s3_valid``,
``request_staged`` and the lane's ``writer``, the three with written reasons. The base top's release run on T11 with the new bench gave SIGNOFF PASS
(30 groups), its draw leaving the lost reset of ``s2_valid``, the synchronizer stage and the tile port's FIFO select,
all with written reasons. No release run of the final top was made on the new bench. The proofs and the mutant copies are
make targets outside CI. The request proof holds the slice at its own ports under the interface's rules, and the
top, whose tile engine takes the request only on the transfer, is not in it.

Verdict
-------

The window limit, bit 33 of output entry 7 and ``s2_reader`` now fail the latency run on copies that hold them, and
the window limit no longer survives the tops' draws, nor ``s2_reader`` the final top's. The lane's ``writer`` term
and the tile port's ``request_staged`` condition are proved to show at no port of the slice while its interface is
kept. Sign-off still draws and lists those two, and the README lists them with their proofs.
