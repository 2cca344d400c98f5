S4: slice ECO stage in the chain, and the slice signed off
==========================================================

Run S3 left ten pins over the 200 ps slew limit at SS, worst the port ``ring_out_data[15]`` at 251 ps. The ECO
stage written for them stopped in every attempt with::

    [ERROR DRT-1231] Pin u_input.g_entry\[0\].entry_data\[156\]$_DFF_P_/SE does not have access point

S4 is the same routed database (run S3) taken through the ECO stage, which is now part of the chain:
``make slice-eco slice-final slice-gds slice-handoff``, then ``make slice-signoff``, which records the run.

Cause of DRT-1231
-----------------

No new cell, padding or fill stands near the flop. The cause is the old wire of its scan-enable net.

- The SE pin of ``SDFHx1`` has an M2 shape from x = 67.819 to 68.837 um. The gcell edge at x = 67.830 um, which is
  also the edge of a router worker in the first pass, crosses that shape 11 nm from its west end.
- The router wrote the M2 wire of the net (``net5777``) in two pieces cut at that edge: ``( 67509 145305 ) ( 67830 * 0
  )`` and ``( 67830 145305 ) ( 67833 * 0 )``. The access point of the pin is at x = 67.833 um.
- The first pass of an incremental route visits every worker. The worker west of the edge finds the pin from the cut
  end, but none of the pin's access points lies inside it, and the router stops.
- The original route never met this, since its later passes only visit workers with markers.

A scan of the routed database found 19 nets with a cut wire end inside one of their own pins: three scan-enable nets
on SE pins and 16 nets on SRAM pins (``wmask_in[4]``, ``ren_in``, ``rd_out[22]``, ``wd_in[23]``). A trial run with
``net5777`` left out of that list stopped on exactly this pin after 20% of the first pass.

Fix
---

- The ECO scans every routed net for a wire end with no extension on a gcell edge inside one of the net's own pins,
  and routes those nets again from their guides with the changed ones.
- Should a pin still stop the route, the script reads the failing pin from the router's messages, routes its net
  again and repeats the route, at most twice. In the trial run, the repeated route passed the point where the first
  one stopped. That run was not taken to its end.
- The padding round new cells and the rerouting of every net within 1 um of them were dropped, since neither
  touched the cause. Fill goes in before the route again, as in the main route.

The first clean ECO route (0 markers) brought two more faults to light in the flow's final report:

- Hold was -3.1 ps at FF into ``u_id_ram_b0_l2.u_ram/wd_in[31]``. A slew buffer had split the net of ``place5293``,
  and hold repair still timed the shortened net with its whole old extracted wire. The ECO now sets the parasitics
  source to placement estimates after reading the SPEF, so that every changed net gets an estimate and every other net
  keeps its extracted wire. Repair then saw that endpoint at -2.0 ps and fixed it.
- The six ``ring_out_data`` ports over the limit were untouched. Their BUFx2 drivers sit by the ring registers at the
  south edge, and the routed M3 wire runs about 88 um up the west edge to the port. repair_design judges such a wire
  by its own estimate (17.0 fF of wire on ``ring_out_data[15]`` against 20.8 fF extracted), which passes. Each output
  port over 170 ps (the limit less the 15% repair margin) now gets a BUFx4f halfway along its net:
  ``ring_out_data[7..9, 11, 12, 14..16]``.

The ECO of S4 adds 8 port buffers, 21 slew buffers and 11 hold buffers and resizes one cell. It routes 77 changed nets
and the 19 cut nets again. The detailed route ran five passes (943, 197, 192, 1 and 0 markers) in 24 minutes on four
threads, and ``make slice-eco`` took 29 minutes with the extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - S4
   * - setup WNS at SS (ps)
     - +28.1
     - +28.3
   * - hold WNS at FF (ps)
     - +7.6
     - +15.7
   * - slew pins over 200 ps at SS
     - 10, worst ``ring_out_data[15]`` 251.4 ps
     - 0, worst ``_29578_/A1`` 184.8 ps
   * - clock skew (ps)
     - 57.3
     - 57.5
   * - clock slew at TT (ps)
     - 39.9
     - 40.0
   * - IR drop, VDD
     - 0.366% (2.56 mV)
     - 0.366% (2.56 mV)
   * - router markers
     - 0
     - 0
   * - placed cells with fill
     - 34,764
     - 34,804
   * - cell area (um2)
     - 4,382
     - 4,387
   * - power at TT from the workload
     - 95.7 mW
     - 95.7 mW

The first sign-off of S4 failed only on the pending row for slew, which no longer had a miss under it::

    FAIL  electrical   19 of 20 items passed, 172 s
            fail pending/slew/*: nothing fails under the pending row mulberry_slice:electrical:slew/*: remove the row

The row was removed and the same database was signed off again (``build/signoff/mulberry_slice``)::

    PASS  electrical   19 of 19 items passed, 460 s
    PASS  slack        36 of 36 items passed, 462 s
    PASS  drc          3 of 3 items passed, 730 s
    SIGNOFF PASS mulberry_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not checked
-----------

- The project's own checks (scan shift, four-state reset, clock tree, flat timing, SLVT share) were not run on the
  S4 database.
- The top was not rebuilt on the new slice views, so run T1 still rests on the views of S3.
- The DRC deck ran on 36 of the die's 153 windows, and 17,717 markers of the rules that stock blocks break were not
  judged.
- Paths through the SRAMs rest on their typical-only timing views, and the SRAM power on the stated 2 mW each, so
  those figures are estimates.
