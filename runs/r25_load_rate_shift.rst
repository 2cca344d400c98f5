S6, F5, T12, B8: load rate and shift-mode timing
=================================================

Two faults changed the top's RTL and both SDCs after release 1.0.

- A load alone on the L2 link ran at 4 words per 5 cycles. The response credit went back only when a beat entered
  the slice's unpack register, so each staging write met the staging read that refilled that register. The tile
  engine now returns each response credit as the response arrives, holds each slice's reads to 32 beats between
  grant and unpack, and lets a load read only in its own slice's turn.
- In ``shift`` both SDCs held ``scan_en`` at 1 at the port. It reached every ICG's SE pin, and OpenSTA passes no rising
  edge through a gate whose SE is a constant 1, so no register behind a gate was timed in ``shift``. ``scan_en`` is now
  held at the scan flops' SE pins only and is timed into the gates (4.5 ns outside at the 10 ns shift period; the
  ring bridge's gates within one shift period of the pin).

The machine had been replaced, so every stage ran from an empty build folder.

Bench (B8)
----------

The ``load_rate`` run loads one to four slices at once with an L2 side that answers each read after a fixed latency
and each response the cycle after a response credit. Cycles from first read to visible quad (bound 512 + latency + 40):

.. list-table::
   :header-rows: 1

   * - Slices loading
     - Latency 1
     - Latency 20
     - Latency 100
   * - 1, before
     - 650
     - 669
     - 749
   * - 2 / 3 / 4, before
     - 778 / 906 / 525
     - 797 / 925 / 544
     - 933 / 1,329 / 1,704
   * - 1 to 4, after
     - 525
     - 544
     - 624

Stores end 1,285 cycles after the visible quad in every round. The twelve runs of both tops pass with the new engine
(16 samples per clock, latency 10, in-phase 14.8), and the tile swap is 1,785 cycles (1,764 before, budget 1,792).
Coverage and mutant bars of the base top pass (93.3%, 95.0%). ``random`` seed 2 (base) and ``stencil_random`` seed 7
(final) moved to extra benches because a design file holds at most 12 runs.

Slices (S6, F5)
---------------

Both slices were built again with the new SDC, whose ``flow`` mode is unchanged, and signed off with ``--record``:
SIGNOFF PASS, 28 groups (base) and 29 (final). Every layout figure of ``runs/signoff.csv`` is S5's and F4's (wire
257,901 and 283,367 um, setup +25.9 and +22.6 ps at SS, hold +15.3 and +10.2 ps at FF). Shift now times every
register: setup +4.876 ns at SS, hold +15.3 ps (base) and +10.2 ps (final) at FF. The exception count rises from 2
to 4 and the timed endpoints by 23 and 25 (the gates' SE checks).

The flat timing check on the signed-off base slice in ``shift`` (``make check-slice-shift-held-port``)::

    shift/SS 4576 register clock pins, 0 without a rising clock arrival
    PASS check-flat-timing: 2 mode and corner sessions
    held-port SDC:
    shift/SS 4576 register clock pins, 2320 without a rising clock arrival
    shift/SS FAIL: 2320 register clock pins have no rising clock arrival

Base top (T12)
--------------

Synthesis 38,706 cells (37,346 before), placement met timing after repair (73% utilization), and the detailed route
ended with 0 violations after 68 minutes at eight threads (20.7 GB). ECO rounds 1 and 2 ran at eight threads (35 and
32 minutes), rounds 3 to 6 and the final stage at fourteen (26, 20, 19, 18 and 1 minutes). A second make also ran
round 3 at eight threads into the same folder, so every ECO database was set aside, to be made again at the pinned
fourteen threads from the route. Not run: GDS, sign-off, the final top's ECO on T12, the own checks of the tops, release runs, hand-off.
