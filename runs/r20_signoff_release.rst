T11r, FT6r and RL: both revisions signed off, and the release runs
==================================================================

Runs T11 and FT6 passed every check of their recorded sign-off and ended SIGNOFF OPEN on one goal, which the two
top-level configurations had set themselves and which no locked limit holds: 16 samples per clock with all four
lanes in phase (``bench_inphase_samples_per_clock``, 14.8). These runs sign off the same databases with that figure
computed and recorded with no bound, and make the release runs of all four configurations. No RTL, constraint,
script or layout changed.

The in-phase figure
-------------------

The bench's four-lane patterns send runs of R quads per slice (R = 1, 2, 3, 4, 8, 16) on all four lanes in the same
slice order, so each run asks one slice for four quads a clock over R clocks. The specification states the
throughput, one quad per slice per clock, for in-phase traffic of two lanes alternating between two slices (the
plan, Throughput), and the workload's patterns ask a slice for at most two quads a clock over at most two clocks;
the workload measures 16.0 (``bench_samples_per_clock``) under the locked goal. A pass of four-lane runs at 16 has
no stall, and then the lane buffers hold at least 6R quads whatever the match (run B5,
``r18_inphase_depth.rst``), so no finite lane buffer meets the goal at every R; at runs of 16 the top would take at
least 24 entries a lane and synthesize to 73,046 cells, where the size check allows 45,000. With the goal neither
top could pass at any depth inside the locked limits (design review DR-53).

The configurations ``signoff/mulberry_ez.toml`` and ``signoff/mulberry_ez_final.toml`` keep the ``[[goal]]`` entry
without a bound, so sign-off computes and records the figure (``bench_inphase_samples_per_clock = 14.8, with no
bound`` in the goals group's note), and the two pending rows are removed. The README lists the figure with its
bound as an open performance item.

Recorded sign-off
-----------------

``make CPUS=0-6 top-signoff`` and ``make CPUS=7-13 final-top-signoff``, side by side, on the databases of T11 and
FT6 (build folders unchanged since those runs)::

    SIGNOFF PASS mulberry_ez: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mulberry_ez_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Both wrote ``runs/signoff.csv`` again with the figures that T11 and FT6 had recorded; the file did not change. The
slack group, in ps (from each run's ``report.json``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - T11r setup / hold
     - FT6r setup / hold
   * - func SS
     - +20.7 / +19.5
     - +18.4 / +19.5
   * - func TT
     - +163.1 / +16.6
     - +162.9 / +18.4
   * - func FF
     - +233.6 / +7.7
     - +233.1 / +9.7
   * - shift SS
     - +605.3 / +19.5
     - +603.9 / +19.5
   * - shift TT
     - +746.0 / +16.6
     - +745.8 / +18.4
   * - shift FF
     - +820.0 / +7.7
     - +819.6 / +9.7

Clocks: port register skew 34.8 ps (T11r) and 34.1 ps (FT6r) at SS, clock slew 55.1 ps at TT. IR drop 2.003% and
2.013% of VDD; power at TT 405.4 and 407.3 mW; 0 router markers and 0 judged DRC markers on both.

Own checks
----------

The sign-off runs wrote their netlists and SPEF again. The netlist files (``layout/``) are byte-identical to those
of T11's and FT6's first sign-off (md5), so the scan shift, SLVT, channel and reset X results of those runs stand and
were not run again. The SPEF files differ from the earlier ones by md5 (their header holds the date; the earlier
files were not kept to compare line by line), so the two checks that read SPEF ran again on the new files:
``make check-clock-tree check-flat-timing`` for the base and the same targets with the final revision's settings
(those of ``make final-checks``):

- base: ``PASS check-clock-tree: 3 mode and corner sessions``; core_clk 473.3 to 547.0 ps and 73.7 ps of skew at
  SS (426.8 and 67.7 at TT, 360.2 and 64.8 at FF), slice clock pins 254.6 to 255.7 ps at SS, 522 top sinks more
  than 30 ps from the slices' mean. ``PASS check-flat-timing: 6 mode and corner sessions``; setup / hold WNS func
  +21.5 / +19.5 ps at SS, +167.9 / +14.8 at TT, +238.4 / +2.3 at FF; shift +611.8 / +39.6, +750.5 / +23.7,
  +827.0 / +15.0.
- final: ``PASS check-clock-tree: 3 mode and corner sessions``; core_clk 472.1 to 546.1 ps and 74.1 ps at SS
  (425.7 and 66.6 at TT, 359.3 and 63.9 at FF), slice clock pins 250.2 to 255.6 ps at SS, 253 top sinks outside the
  window. ``PASS check-flat-timing: 6 mode and corner sessions``; func +23.5 / +19.5 ps at SS, +168.1 / +18.4 at TT,
  +240.6 / +9.7 at FF; shift +612.0 / +39.6, +753.4 / +23.7, +830.7 / +15.0.

The insertion, skew, window and flat hold figures that ``r19_top_sink_window.rst`` gives for the first sign-off's
files are the same here.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME`` on the four configurations (the tops
on six threads each, the slices one after the other on three), not recorded::

    SIGNOFF PASS mulberry_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mulberry_ez: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mulberry_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mulberry_ez_final: 31 passed; not applicable: antenna, rebuilt, faults

The release runs compare their figures with ``runs/signoff.csv`` (the record group passes on each) and draw the
release bars' mutants: 90% of all and 95% of control mutants caught at the base top, 90% and 90% at the final top,
86.7% and 95% at the final slice, 90% and 95% at the base slice. Coverage: 100% lines and branches at the base
levels; 99.6% and 98.3% at the final top, 98.8% and 96.5% at the final slice. The survivors of each level are listed in the
README. The DRC deck ran on a drawn sample of windows, 195 of the top's 975 and 36 of the
slice's 153 (sign-off's note; ``--seed`` draws others), and no other draw was run.

Not run
-------

``make signoff`` has not been run end to end from a clean clone; each stage of both revisions was built by ``make``
in one build folder, with the thread counts that the README names.

Verdict
-------

Both levels of both revisions give SIGNOFF PASS in recorded runs (S5, T11r, F4, FT6r) and in release runs, with the
flat insertion and skew budgets met by the own check on the same databases. The four-lane in-phase rate stays at
14.8 samples per clock and is listed open.
