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
- ``make signoff`` runs in phases (README, CPU plan). The final chain runs beside the base chain on its own CPU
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
   * - final slice global route
     - 8
     - 25.6 min
     - 1.9 GB
     - beside the base slice on four cores
   * - final slice detailed route
     - 8
     - 76.4 min
     - 14.3 GB
     - on four cores
   * - final slice clock window and root shift
     - 8
     - 1.3 min
     - 0.89 GB
     -
   * - final slice ECO
     - 8
     - 36.7 min
     - 15.9 GB
     - on four cores
   * - final slice final stage, views, GDS
     - 8
     - 2.2 min
     - 1.4 GB
     - final DEF, netlist, LEF, the three Liberty views and the clock insertion report same; GDS same by KLayout's
       layout compare
   * - base top synthesis
     - 8
     - 1.6 min
     - 0.62 GB
     - netlist same
   * - base top floorplan, grid, placement, scan
     - 8
     - 12.0 min
     - 2.4 GB
     - same
   * - base top tree stage
     - 8
     - 8.1 min
     - 1.9 GB
     - same
   * - base top global route
     - 8
     - 2.9 min
     - 2.9 GB
     - log same but for run times
   * - base top detailed route
     - 8
     - 41.5 min
     - 20.8 GB
     - DEF same; 0 markers after nine passes (20,655, 3,699, 2,523, 114, 7, 3, 1, 1, 0), as T8b
   * - base top ECO round 1 (extraction, repair, route)
     - 8
     - 29.5 min
     - 22.5 GB
     - netlist same, log same but for run times and memory
   * - base top ECO round 2
     - 8
     - 31.7 min
     - 27.0 GB
     - netlist same, log same but for run times and memory
   * - base top ECO round 3
     - 8
     - 33.3 min
     - 24.6 GB
     - netlist same, log same but for run times and memory
   * - base top ECO round 4
     - 8
     - 31.5 min
     - 22.9 GB
     - netlist same, log same but for run times and memory
   * - base top ECO round 5
     - 8
     - 43.1 min
     - 21.5 GB
     - netlist same, log same but for run times and memory

The base slice took 83 minutes of stage time, beside the final chain, and the final slice 2 h 27 min on four cores.
Every database of both slices is the one that was signed off in release 1.0.

Slice sign-off on a copy
------------------------

To see the stamps and the recorded runs work before the chain reaches them, the two finished slices (their
databases, synthesis results, patched sources and digests, copied with their dates) were linked under a fresh clone
of commit ``08ac7d5``, whose bench is run B7's, and ``make CPUS=8-14 slice-signoff final-slice-signoff`` was run.
The final sources were patched again for the new bench, their RTL digest stayed, and no stage ran. Both recorded
runs gave SIGNOFF PASS and left their stamps::

    SIGNOFF PASS mulberry_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mulberry_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

They took 9.0 and 9.8 minutes on seven cores (7.7 and 8.1 GB). ``runs/signoff.csv`` came out unchanged, and of the
92 and 97 figures in the runs' reports only the simulation time and the mutant share differ from S5's and F4's
(90.0% then, 93.3% on the new bench). The worst setup and hold paths are those of release 1.0 below. The copy is not
the rebuild's build folder, so ``make signoff`` runs these sign-offs again in its own phase.

Worst paths of release 1.0
--------------------------

The worst setup path at SS and the worst hold path at FF of each recorded sign-off run of release 1.0, in either
mode, as ``scripts/worst_paths.py`` reads them from the run's timing reports. Clock arrivals count from the clock
port, and the largest stages are those of the data path. At both tops the worst setup path carries a hold buffer
(``hold24854``, 39.3 ps). At both base levels the worst hold path is a scan shift path from a flop's QN to the next
flop's SI, at the final slice an input port's path and at the final top a functional one. An input port's launch is
the clock arrival at the register that its budget refers to.

Base slice (S5)::

    func SS setup: slack +25.9 ps, group core_clk
      start tile_out_ready, launch clock 282.1 ps
      end   u_tile_port.fifo[1][58]$_DFFE_PP_, capture clock 1414.3 ps
      data path 11 stages, arrival 1334.9 ps
      largest stages: place5707/Y (BUFx2_ASAP7_75t_L) 87.8 ps, place5708/Y (BUFx2_ASAP7_75t_L) 85.6 ps, place5709/Y (BUFx2_ASAP7_75t_L) 72.6 ps, _35317_/Y (OA211x2_ASAP7_75t_R) 59.0 ps
    func FF hold: slack +15.3 ps, group core_clk
      start u_input.g_entry[2].entry_data[101]$_DFF_P_, launch clock 145.3 ps
      end   u_input.g_entry[1].entry_data[101]$_DFF_P_, capture clock 154.1 ps
      data path 2 stages, arrival 174.4 ps
      largest stages: u_input.g_entry[2].entry_data[101]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 29.0 ps, u_input.g_entry[1].entry_data[101]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 0.1 ps

Base top (T11r)::

    func SS setup: slack +20.7 ps, group core_clk
      start quad_valid[2], launch clock 511.8 ps
      end   u_distributor.g_lane[2].u_buffer.g_entry[5].u_gate.u_icg_clone_2, capture clock 1507.3 ps
      data path 11 stages, arrival 1377.6 ps
      largest stages: _57695_/Y (OR2x2_ASAP7_75t_SL) 39.5 ps, hold24854/Y (BUFx2_ASAP7_75t_R) 39.3 ps, _47097_/Y (NAND2x2_ASAP7_75t_SL) 39.1 ps, place13261/Y (BUFx4_ASAP7_75t_SL) 39.0 ps
    func FF hold: slack +7.7 ps, group core_clk
      start u_tile_engine.g_pack[0].value[254]$_DFF_P_, launch clock 272.4 ps
      end   u_tile_engine.g_unpack[0].value[132]$_DFF_P_, capture clock 321.5 ps
      data path 2 stages, arrival 311.8 ps
      largest stages: u_tile_engine.g_pack[0].value[254]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 37.7 ps, u_tile_engine.g_unpack[0].value[132]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1.7 ps

Final slice (F4)::

    func SS setup: slack +22.6 ps, group core_clk
      start core_rst_n, launch clock 289.9 ps
      end   u_input.g_entry[1].u_gate.u_icg, capture clock 1306.1 ps
      data path 10 stages, arrival 1171.5 ps
      largest stages: wire10211/Y (BUFx16f_ASAP7_75t_SL) 55.0 ps, wire6043/Y (BUFx12f_ASAP7_75t_SL) 55.0 ps, core_rst_n (in) 49.1 ps, _23857_/Y (OAI21x1_ASAP7_75t_SL) 41.2 ps
    func FF hold: slack +10.2 ps, group core_clk
      start quad_data[31], launch clock 143.5 ps
      end   u_input.g_entry[5].entry_data[31]$_DFF_P_, capture clock 164.0 ps
      data path 4 stages, arrival 185.9 ps
      largest stages: hold6797/Y (BUFx2_ASAP7_75t_R) 19.1 ps, input86/Y (BUFx2_ASAP7_75t_L) 19.0 ps, quad_data[31] (in) 4.0 ps, u_input.g_entry[5].entry_data[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 0.3 ps

Final top (FT6r)::

    func SS setup: slack +18.4 ps, group core_clk
      start quad_valid[2], launch clock 513.2 ps
      end   u_distributor.g_lane[2].u_buffer.g_entry[5].u_gate.u_icg_clone_2, capture clock 1506.4 ps
      data path 11 stages, arrival 1379.0 ps
      largest stages: _57695_/Y (OR2x2_ASAP7_75t_SL) 39.5 ps, hold24854/Y (BUFx2_ASAP7_75t_R) 39.3 ps, _47097_/Y (NAND2x2_ASAP7_75t_SL) 39.1 ps, place13261/Y (BUFx4_ASAP7_75t_SL) 39.0 ps
    func FF hold: slack +9.7 ps, group core_clk
      start u_tile_engine.g_pack[2].value[249]$_DFF_P_, launch clock 259.9 ps
      end   u_tile_engine.g_pack[2].value[185]$_DFF_P_, capture clock 323.8 ps
      data path 4 stages, arrival 332.5 ps
      largest stages: u_tile_engine.g_pack[2].value[249]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 32.4 ps, u_tile_engine.g_pack[2].value[185]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 17.2 ps, place14950/Y (BUFx3_ASAP7_75t_L) 15.3 ps, _34455_/Y (INVx2_ASAP7_75t_R) 7.7 ps

Bad inputs
----------

``make checks-bad-inputs`` stopped at once in a clean build folder, because the stock design's log was written into
``build/checks`` before anything had made it. In release 1.0 the own checks had always made that folder first. The
rule now makes it, and from a fresh clone the target passed::

    PASS checks-bad-inputs: every check failed on its bad input and passed its good case

Not run
-------

This record covers the stages that had finished when it was written. The rest of the chain, the recorded sign-off
runs, the release runs and the own checks of the rebuild come in the next part of this record.
