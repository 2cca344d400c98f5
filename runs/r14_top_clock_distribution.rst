T6: the top's clock distribution by design
==========================================

Run T5 repaired a tree that the builder had spread from 390 to 590 ps at placement, and fed slices 1 and 3 around
the array. Over the flat block it read 810.9 ps of insertion and 314.1 ps of skew at SS (run T3), and hold repair put
in 10,181 buffers. T6 builds the distribution by design, on the RTL of commit ``3836889`` (the read select and
steering registers of the distributor in eight copies) and the floorplan of T5 with the M5 straps moved clear of the
channel mouth. The tree stage read S4's slice views, the ECO stage and sign-off those of S5.

Distribution
------------

``flow/scripts/top_cts.tcl`` finds the slices, bands and channels by query and places the trunk and taps itself:

- A root buffer beside the ``core_clk`` pin and two trunk buffers along the horizontal channel to the junction.
- Slices 0 and 2 are fed from the root in the west band, two buffers each, the last 3 um from the pin. Slices 1 and 3
  are fed from the junction up and down the vertical channel.
- Spines up and down the vertical channel feed the north and south bands, one along the horizontal channel the east
  band, buffers every 60 um. Each band is cut at the channel's axis into two regions.
- Each region has a tap for its ungated registers and one for its clock gates. Each clock gate stands at the centre
  of its registers, and a gate whose registers span more than one 60 um cell is cloned, one clone a cell (181 clones
  of 89 gates). A lane buffer entry's 161 registers follow their bits' slice pins across the whole north band, and in
  the first trial one gate's tree spread its registers from 503 to 707 ps.
- The tree builder builds only below the taps and the gates (``-clk_nets``). Each tap is then fed from the latest
  spine or feed net that is early enough for its own tree, with delay stages ahead of it, so that its registers meet
  the slices' mean sink arrival (slice pin plus the slice's mean insertion). Gates whose trees are short against the
  rest get stages ahead of their clock pins.
- The staging SRAMs hang on their own buffers beside the leaves of their region, and the scan chains are restitched
  leaf by leaf before hold repair.

Tree stage, placement parasitics, SS with derates (``build/flow/top/cts.odb``):

.. list-table::
   :header-rows: 1

   * - Point
     - Late arrival (ps)
   * - slice 1 / 3 / 2 / 0 clock pins
     - 248.1 / 255.2 / 257.2 / 260.0
   * - taps, gates (input)
     - 247.7 to 346.9
   * - taps, registers (input)
     - 298.5 to 421.0
   * - top registers and SRAMs (12,263 sinks)
     - 453.6 to 547.5, mean 501.0 (target 500.7)

Sink histogram at the tree stage (10 ps bins from 450 ps): 398, 264, 30, 723, 4004, 3811, 2495, 447, 90, 1. The 662
sinks under 470 ps are east band registers whose tap settled 20 ps early.

Route and ECO
-------------

Global route ended without overflow (T5 250), and setup after its repair was +13.5 ps in the flow's mode. The
detailed route reached 0 markers in its fifth pass, after 21,189, 3,629, 122 and 12, in about 40 minutes on eight
threads (T5 kept 8 markers from pass 20). The M5 pair that stood 24 nm from slice 3's east edge, whose via pads caused
T5's markers, now stands 1.3 um into the east band.

The ECO stage on the extracted route delays 58 early leaves, splits clock nets whose routed slew exceeds 70 ps at SS,
and repairs slew, setup and hold.

Figures
-------

Sign-off of the ECO's final database, recorded (``build/signoff/mulberry_ez``), and the own checks, which read the
netlist and SPEF of a sign-off run of the same database without ``--record`` (``build/signoff/t6_check2``)::

    SIGNOFF OPEN mulberry_ez (not signed off): 26 passed; open: slack, electrical, goals
    check: core_clk: 30599 sinks, insertion 498.5 to 585.4 ps (u_tile_engine.u_stage_low.u_ram/clk, u_tile_engine.l2_req_addr[1]$_DFF_P_/CLK), skew 86.9 ps
    check: ring_clk: 792 sinks, insertion 237.9 to 526.8 ps (u_ring_bridge.in_data[39]$_DFF_P_/CLK, u_ring_bridge.g_copy[3].value[20]$_DFF_P_/CLK), skew 288.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - setup WNS at SS (ps)
     - -125.6 (329 endpoints)
     - -13.0 (6 endpoints)
   * - hold WNS at FF (ps)
     - -86.1 (845 endpoints)
     - -6.1 (22 endpoints)
   * - hold buffers
     - 10,181
     - 4,168 (3,396 at the tree stage, 772 in the ECO)
   * - slew pins over 200 ps at SS
     - 199 (worst 674 ps)
     - 10 (worst 256.8 ps)
   * - clock slew at TT (ps)
     - 69.9 on 8 pins
     - 59.3 (met)
   * - port skew at SS (ps)
     - 83.8
     - 43.1 (met)
   * - flat core_clk insertion / skew at SS (ps)
     - 810.9 / 314.1 (T3)
     - 585.4 / 86.9 (TT 450.2 / 66.0, FF 375.0 / 64.4)
   * - flat ring_clk skew at SS (ps)
     - 47.2 (T3)
     - 288.9
   * - global route overflow, router markers, DRC
     - 250, 9, 2 markers
     - 0, 0, clean
   * - IR drop VDD / VSS, power at TT
     - 2.00% / 1.34%, 404.6 mW
     - 2.00% / 1.34%, 405.7 mW
   * - synthesized cells, logic cells as placed
     - 36,967, not counted
     - 37,346, 34,857 (block 122,257)

The first ECO (58 early leaves, no clock net split) left setup -81.6 ps at SS on the lane buffers' clock gate
enables, 12 clock pins over 60 ps at TT on one net of the east band that ran 90 um to eleven leaf buffers, and port
skew 61.3 ps from the register on that net. Splitting clock nets over 70 ps of routed slew mended the slew and the
skew. A first version of the split also took the root's net and one spine net, whose loads were all delayed alike;
it was stopped and the split limited to nets of five loads or more, but the root's net, with five, is still split
in two in T6.


Not run or open
---------------

- The ring clock's gates took delay stages aimed at the core clock's target in the tree stage's gate levelling, so
  the ring bridge's gated registers come 290 ps after the ring clock's ungated ones (flat ring_clk skew 288.9 ps at
  SS against 100). The levelling must take core_clk gates only, and the stages can be taken out in the ECO.
- Setup -13.0 ps at SS (6 endpoints), hold -6.1 ps at FF on the L2 response inputs (22 endpoints), 10 slew pins at
  SS. The flat timing check adds hold -12.4 ps at FF on a path from slice 1 into the tile engine and -23 to -25 ps in
  shift mode from ``quad_valid[0]``.
- The flat insertion, 585.4 ps, is under the 595 ps limit but over the 560 ps design budget. The slice pins came at
  248 to 260 ps at the tree stage and 264 to 276 ps at sign-off, where the root's net had been split in the ECO.
- The east band's registers tap settled 20 ps early at the tree stage. The tap levelling alternates between two
  candidates in its rounds, and six rounds did not settle every tap.
- The tree stage read S4's slice views, and the ECO and sign-off read S5's, whose mean sink insertion is 2.5 ps later.
