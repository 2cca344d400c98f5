T6 and T7: the top's clock distribution by design
==================================================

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


Run T7
------

T7 is T6's route taken through the ECO stage again, with the delay stages ahead of the ring clock's gates taken out
(258 buffers; the gates are wired to the nets above them and those nets routed again). The tree stage now levels
only core_clk gates, so a rebuild makes no such stages. The ECO route reached 0 markers in five passes. Sign-off of
the final database, recorded (``build/signoff/mulberry_ez``), and the own checks on a sign-off run of the same
database (``build/signoff/t7_check``)::

    check: core_clk: 30599 sinks, insertion 489.8 to 583.3 ps (u_tile_engine.u_stage_low.u_ram/clk, u_top_registers.packet[28]$_DFFE_PP_/CLK), skew 93.5 ps
    check: ring_clk: 792 sinks, insertion 237.1 to 284.8 ps (u_ring_bridge.in_data[39]$_DFF_P_/CLK, u_ring_bridge.g_copy[4].value[42]$_DFF_P_/CLK), skew 47.6 ps
    PASS check-clock-tree: 3 mode and corner sessions

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T7
   * - setup WNS at SS (ps)
     - -13.0 (6 endpoints)
     - -8.9 (12 endpoints); output -2.2 on 2 ports
   * - hold WNS at FF (ps)
     - -6.1 (22 endpoints)
     - -3.0 (11 endpoints)
   * - hold buffers
     - 4,168
     - 4,337 (941 in the ECO)
   * - slew pins over 200 ps at SS
     - 10
     - 9 (worst 250.7 ps)
   * - flat core_clk insertion / skew at SS, TT, FF (ps)
     - 585.4 / 86.9, 450.2 / 66.0, 375.0 / 64.4
     - 583.3 / 93.5, 441.8 / 65.4, 367.5 / 56.4
   * - flat ring_clk insertion / skew at SS (ps)
     - 526.8 / 288.9
     - 284.8 / 47.6
   * - flat timing, worst hold at FF (ps)
     - -12.4 (func), -25.0 (shift)
     - -9.0 (func), -5.1 (shift)
   * - clocks, routing, DRC, LVS
     - pass
     - pass

The flat core_clk skew rose by 6.6 ps to 93.5 ps, within the 100 ps limit and over the 90 ps design budget. The latest
sink is a register of the top's register file in the west band, whose region takes the west feed.

Not run or open
---------------

- In T6 the ring clock's gates took delay stages aimed at the core clock's target in the tree stage's gate
  levelling (flat ring_clk skew 288.9 ps at SS). T7 takes them out in the ECO, and the tree stage now levels core_clk
  gates only; a rebuild from the tree stage has not been run.
- T7: setup -8.9 ps at SS (12 endpoints) and -2.2 ps on two output ports, hold -3.0 ps at FF on the L2 response
  inputs (11 endpoints), 9 slew pins at SS. The flat timing check adds hold -9.0 ps at FF on a path from slice 1
  into the tile engine.
- The flat insertion, 585.4 ps, is under the 595 ps limit but over the 560 ps design budget. The slice pins came at
  248 to 260 ps at the tree stage and 264 to 276 ps at sign-off, where the root's net had been split in the ECO.
- The east band's registers tap settled 20 ps early at the tree stage. The tap levelling alternates between two
  candidates in its rounds, and six rounds did not settle every tap.
- The tree stage read S4's slice views, and the ECO and sign-off read S5's, whose mean sink insertion is 2.5 ps later.
- The two worst slew pins of T7 are inputs of BUFx12f repeaters driven over about 117 um and 110 um by BUFx2
  repeaters (``wire24115`` in the horizontal channel, ``wire24160`` in the vertical channel) that the ECO's slew repair
  inserted before its legalization and route. A slew repair on the routed and extracted database is the next step.
