RB1: release 1.0 rebuilt by make signoff from a clean clone
==========================================================

Release 1.0 (commit ``f6cebba``) was built stage by stage in one build folder, and T11's sixth ECO round and final
stage and FT6's ECO ran at thread counts that the Makefile did not give. Run RB1 rebuilds both levels of both
revisions with ``make signoff`` alone, from a clean clone with an empty build folder, and compares every database
with release 1.0's. The chain takes longer than one session, so the Makefile was first made to resume.

Flow changes
------------

Commit ``c6ddc82`` changes only the Makefile and its included files. No script of the flow, constraint or RTL
changed.

- Every stage depends on digests of the committed files that it reads and of the OpenROAD and Yosys versions
  (``build/digest``), and a digest is rewritten only when its content changes. A fresh checkout is newer than every
  built file, so the date rules of release 1.0 would have run the whole chain again under a new checkout. The
  synthesis stages clear ORFS's own results first, so that a changed digest always synthesizes again.
- Thread counts are pinned per stage as the recorded databases were made: eight for every stage, fourteen for the
  base top's sixth round (with its extraction) and final stage (run T11) and seven for the final top's ECO (run FT6).
- ``make signoff`` runs in five phases (README, CPU plan). The final chain runs beside the base chain on its own CPU
  set, and the base top's fourteen-thread stages run alone.
- Each recorded sign-off run leaves a stamp (``build/signoff/NAME.pass``) only when its last line is SIGNOFF PASS,
  and it runs again only when a file that it reads has changed (the configurations, designs, RTL, bench, models,
  constraints, the final revision's patches, its layout and the ``signoff`` version). The recorded runs rewrite
  ``runs/signoff.csv``, so they take a lock and run one at a time. The own checks of each revision leave a stamp in
  the same way.
- Every run appends its wall time, thread count and peak memory to ``build/stage_times.log``.

RB1 was started from a clean clone of ``c6ddc82`` with an empty build folder, as ``make CPUS_FINAL=8-11 signoff``.
The final chain had four cores at eight threads, so that three cores stayed free for other work, which changes its
wall time and not its results.

Resuming
--------

With the base slice finished, its build folder (the digests, ``build/flow/slice`` and the slice's synthesis results,
copied with their dates) was linked under a fresh clone of the same commit, and ``make CPUS=14 slice-handoff
slice-gds`` ran no stage::

    make: Nothing to be done for 'slice-gds'.

Earlier, on a copy of the base slice's floorplan stage, one blank line added to ``flow/scripts/scan_swap.tcl`` ran
the floorplan stage again, and the file restored ran it once more, as the digest changed back.

Stages
------

Wall time and peak memory from ``build/stage_times.log``. The base chain ran on cores 0 to 7, the final chain on
cores 8 to 11. "Same" compares the stage's database with release 1.0's by md5. Where the binary database differs,
its DEF written by OpenROAD was compared, and it is the same, so the difference lies outside the layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Peak memory
     - Against release 1.0
   * - base slice synthesis
     - 8
     - 42 s
     - 0.46 GB
     - netlist same (23,938 cells)
   * - base slice floorplan, grid, placement, scan
     - 8
     - 2.4 min
     - 0.78 GB
     - same
   * - base slice tree stage
     - 8
     - 59 s
     - 1.0 GB
     - same
   * - base slice global route
     - 8
     - 17.8 min
     - 1.8 GB
     - DEF same, database differs
   * - base slice detailed route
     - 8
     - 37.5 min
     - 14.1 GB
     - DEF same, database differs
   * - base slice clock window (extraction and three rounds)
     - 8
     - 48 s
     - 0.84 GB
     - DEF same; 228.3 to 289.3 ps in round 1, 237.0 to 280.9 ps after round 3, as S5
   * - base slice ECO
     - 8
     - 20.2 min
     - 14.6 GB
     - DEF same, database differs
   * - base slice final stage, views, GDS
     - 8
     - 2.5 min
     - 1.4 GB
     - final DEF, netlist, LEF and the three Liberty views same; GDS same by KLayout's layout compare (its
       header dates differ); SPEF same but for its date line
   * - final slice synthesis
     - 8
     - 46 s
     - 0.47 GB
     - netlist same but for its source paths
   * - final slice floorplan to tree stage
     - 8
     - 4.1 min
     - 1.2 GB
     - same
   * - base top synthesis
     - 8
     - 1.6 min
     - 0.62 GB
     - netlist same

The base slice took 83 minutes of stage time, beside the final chain.

Not run
-------

This record covers the stages that had finished when it was written. The rest of the chain, the recorded sign-off
runs, the release runs and the own checks of the rebuild come in the next part of this record.
