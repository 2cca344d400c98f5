Mulberry-EZ design review
=========================

The plan's faults found before design work are listed below, each with a concrete case that shows it, its
severity and its fix. Every fix is in the plan or in "Mulberry-EZ interface", and no requirement was eased. The last
column names the test or run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Fast clear with one flag per quad. A tile begins cleared over a buffer that holds an older tile. A partial quad
       covers three lanes and clears the flag, so a later quad on the fourth lane is tested against the old tile's
       depth and can fail, and no primitive shades that sample. Writing null IDs on every flagged quad instead erases
       the IDs of a quad just ahead at the same position.
     - high
     - Two marks per quad, depth cleared and ID null. The first write of a quad enables all four lanes, with the clear
       or loaded depth and the null ID where no sample passed. The null ID never matches.
     - Directed run with partial quads on a cleared tile over stale data, back to back and spaced, then pass 2 against
       the model. The same on a loaded tile.
   * - DR-2
     - Command barrier deadlock. Lane 0 carries C0, Q0, C1 and lane 1 carries C1, Q1, C0. Each quad waits for a command
       that is queued behind the other quad, and ``quad_ready`` stays low.
     - high
     - Every lane carries every command, and all lanes in one common order. The testbench asserts the rule at the
       ports.
     - Directed run with skewed back-pressure between lanes around pass changes and tile ends of two slices at once.
   * - DR-3
     - Head-of-line blocking. Two lanes carry slices 0, 0, 1, 1 in phase, and one head per lane delivers four quads
       every three cycles (10.7 samples per clock). A random spread saturates near 65%.
     - high
     - Four-entry lane buffers with lookahead by slice and a lane-to-slice match every cycle. Order is kept within each
       slice.
     - Workload run with in-phase patterns, which must measure 16 samples per clock (16.0 in run B2).
   * - DR-4
     - The in-flight window chosen for area sets the credits. The credit loop is six to seven cycles, so a window of 5
       gives 0.63 to 0.83 quads per clock. A pass-change hold has no room for the quads already sent.
     - high
     - The input buffer is sized from the credit loop counted in the RTL (6 cycles, 8 entries). The window covers
       issue to retirement only (four cycles), so 4 sustains the full rate. Elaboration checks both bounds.
     - Workload run at the chosen window. The elaboration check seen to fail once on a buffer that is too small.
       Directed pass change with full lanes.
   * - DR-5
     - A ring FIFO reset from one side. A core reset alone returns the read pointer from 5 to 0 while the write pointer
       stays at 6, so six entries appear in a four-entry FIFO and packets are served twice. Packets that arrive during
       the reset are lost, since ``ring_in`` has no ready.
     - high
     - A reset of either domain freezes both sides of both ring FIFOs, and each side clears its pointers only once it
       sees the other side frozen. During a core reset the ring side passes packets on unchanged and unserved. The
       minimum reset length covers this handshake.
     - Each reset alone in mid ring traffic, in each cycle of a ring transfer, at the minimum length, and a ring access
       in the first cycle after each reset.
   * - DR-6
     - L2 credits across a core reset alone. Eight reads are outstanding. Five responses and their credits arrive
       during the reset and are dropped, and three arrive after it, so the count reaches 11 against an 8-entry queue
       and stray beats land in the next tile.
     - high
     - The L2 link resets with the core domain. Its far side holds its credit state while ``core_rst_n`` is asserted,
       and both counts restart from reset constants. The integration notes state the rule.
     - Core reset in mid L2 traffic with the L2 model obeying the rule, and an assertion that no L2 transfer is offered
       or taken in reset.
   * - DR-7
     - A begin before its buffer is ready. A begin with load right after reset releases its quads at once, so pass 1
       tests power-up contents during the 512-cycle load. A short tile followed by a begin overwrites a buffer whose
       store is still running.
     - high
     - Tile buffer states (free, loading, ready, rendering, storing). A begin claims a free buffer, and the tile's
       quads wait until it is ready.
     - Begin with load in the first cycles after reset. A one-quad tile followed at once by a begin while its store
       runs.
   * - DR-8
     - Slice utilization with the SRAMs counted. Then 8% more logic moves 50% only to 51.6%, and no outline gives both
       50% and 54%.
     - high
     - Utilization is cell area over the core less the SRAM footprints and halos, measured by the project's own script.
     - Utilization script at placement and at sign-off, for both revisions: base 49.97% at the floorplan (S3), final
       54.93% (F1, ``eco/final/utilization.tcl``).
   * - DR-9
     - Staging SRAMs on the streaming path. Every beat is written and read through single-port macros, so a tile round
       takes 2,048 cycles, twice the time at the L2 rate.
     - medium
     - Tile ports stream to and from the L2 beat directly. Staging only holds read beats that their slice cannot
       take yet. The plan states the swap time (a store of about 1,280 cycles).
     - Workload run across tile boundaries, whose swap time is compared with the plan (1,785 cycles measured), and the
       load_rate run, which holds each load to one word a cycle.
   * - DR-10
     - Dead storage in the tracker. Only the two youngest quads can be forwarded, so result words and IDs in every
       entry (about 2,000 cells a slice) serve nothing.
     - medium
     - The tracker keeps no entries. It is a window count and a position match at S1 against the S2 and S3 writers,
       and forwarding comes from the S2 result and S3 write registers through a three-to-one mux.
     - Quads at one position 1, 2 and 3 apart in the directed runs, and mutants on the forwarding select.
   * - DR-11
     - Latency count. The stages add up to nine or eleven cycles depending on the output queue, and a pass-change hold
       could make 13.
     - low
     - Latency is defined for a pass-2 quad inside a pass without contention, with the output queue bypassed, and
       counted register by register from the RTL (10 cycles).
     - Latency run, at most 12 cycles (10 measured).
   * - DR-12
     - Clock budget without derate. A 560 ps tree reads 588 ps with the 5% late derate, 7 ps under the cap.
     - low
     - 250 ps in the top and 270 ps in the slice, 546 ps derated, 49 ps of margin.
     - Insertion and skew script on the flat block at every corner.
   * - DR-13
     - Stencil in pass 2. EQUAL 0 with INCR passes in pass 1 and stores 1, then fails in pass 2, so the sample is not
       shaded.
     - low
     - Stencil acts in pass 1 only.
     - Final-revision directed run with that state (``stencil_pass2``, run F2).
   * - DR-14
     - A ring write arrives while quads are in flight and takes effect on an arbitrary quad.
     - low
     - Slice state is captured at the next tile begin, and a status bit shows when a write has taken effect.
     - Directed run writing state mid-tile (``stencil_shadow``, run F2).
   * - DR-15
     - A synchronous reset behind a closed clock gate never reaches its registers, which stay unknown.
     - low
     - The clock-gate wrapper ORs the reset into the enable.
     - Four-state reset simulation in Icarus.
   * - DR-16
     - Each L2 beat was built from all four slices' tile ports in the same cycle. A tile that ends in one slice alone
       waits for the others for good, or carries words of their tiles.
     - high
     - Each beat carries one slice's data. The engine has pack and unpack registers per slice, and the slices take
       turns on L2 (interface, "L2 link").
     - Directed run storing and loading the tiles of one slice alone.
   * - DR-17
     - A tile ends with store and begins again at once with load while the other buffer still renders or stores it. The
       load reads L2 before the store's last write, and the tile comes back stale.
     - high
     - The load waits until that buffer is free, which is when the store's last write has been issued, and L2 serves
       requests in issue order (interface, "Tile buffers and commands" and "L2 link").
     - Directed run that begins a tile with load right after its end with store.
   * - DR-18
     - A begin that arrives while the previous tile still renders applies the next tile's depth function, clear value,
       bases and pitch to the tile in progress.
     - high
     - State is captured per tile buffer at the begin. The top's clear value, bases and pitch travel with the command
       (interface, "Register updates").
     - Directed run that writes the depth function and the clear value between an end and the next begin, and mid-tile
       (``stencil`` and ``stencil_shadow`` for the stencil state, run F2).
   * - DR-19
     - Overlapping quads at one position on different lanes reach the slice in the distributor's arbitration order, so
       pass 1 tests them in an order that the sender did not choose.
     - high
     - Within one pass of one tile every quad at one position uses the same lane. The testbench asserts the rule at the
       ports (interface, "Quad lanes").
     - The port assertion, in every run.
   * - DR-20
     - A core reset deleted ring packets that were already inside the block.
     - high
     - The ring domain keeps a copy of each packet until it returns, and sends the outstanding copies out unchanged
       when it sees a core reset.
     - Core reset in mid ring traffic, in each cycle of a ring transfer.
   * - DR-21
     - L2 read data requested before a core reset can arrive after it and be loaded into a new tile.
     - high
     - The L2 side discards every read that is outstanding at reset. The interface ("L2 link") and the integration
       notes state the rule.
     - Core reset with reads outstanding for longer than the minimum reset, with the L2 model obeying the rule.

The faults in the next table lie in changes made during implementation: the quad lanes without a separate skid
buffer, the distributor's command path and match order, the band reset copies and the store rate.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 30 21

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - DR-22
     - All four lanes carry quads for all four slices in phase (runs of 2 per slice). A full lane buffer drops
       ``quad_ready`` for a cycle although an entry leaves on that edge, so at one transfer a clock each lane looks
       ahead only three entries. A cycle model of the plan gives 13.7 samples per clock. On the RTL (run B3) the
       full buffers follow from lost grants, and the lanes' lookahead, which offers only the oldest item per slice,
       leaves no four-way match when every lane holds the same two slices.
     - high
     - Fixed in part. Each lane buffer holds 8 entries, so each lane looks ahead seven at one transfer a clock.
       ``quad_ready`` stays a flop, since a ready formed from the match would not meet the port's 530 ps output budget,
       so a full buffer still drops it for a cycle. The in-phase figure is 14.800, and every pattern of runs up to 4
       reaches 15.9 or more (run B4). At runs of 16 slice 3 cannot start before its first quad reaches the lane heads,
       and the lane buffers bound how far the ports run ahead of it, to 15.75 at best with 8 entries. Runs of 8 reach
       15.5 to 15.8.
     - The workload run prints ``inphase_samples_per_clock``, held to 16 by a goal and listed in ``signoff/pending``
       until runs T11r and FT6r, which record it with no bound (DR-53).
   * - DR-23
     - The wavefront match is maximal, not maximum. Candidates lane 0 {0}, lane 1 {0, 1}, lane 2 {1, 2}, lane 3 {2, 3}
       give three grants where four are possible. A cycle model gives 12.4 to 14 samples per clock for in-phase runs
       of 3, 4 or 8 on four lanes. The RTL gives 12.7 to 15.9 samples per clock for runs of 2 to 16 per slice on all
       four lanes in phase (run B3).
     - high
     - Fixed. The distributor scores all 24 permutations of slices over lanes and takes the first one with the most
       grants, counted from the last winner. Every 16 cycles the search starts past the winner, so no request waits
       without bound. Synthesized alone, the distributor's worst register-to-register path is 623 ps (run B4).
     - As DR-22.
   * - DR-24
     - A ring write lands on the edge on which a begin leaves. Neither the captured value nor ``STATUS[0]`` was
       specified.
     - low
     - The begin captures the value held before the edge, and ``STATUS[0]`` stays set (interface, "Register
       updates").
     - Not yet tested at that exact edge. The ring run writes well apart from begins.
   * - DR-25
     - After ``ring_rst_n`` rises, the ring bridge takes ``ring_in`` one edge before the interface said the domain
       leaves reset.
     - low
     - The interface now states that ``ring_in`` is taken from the third edge. The port gating is unchanged.
     - The ring_reset run, which sends a packet in the first cycle after release.
   * - DR-26
     - A reset pin that changes inside the synchronizer's setup and hold window enters or leaves reset one edge later
       than counted.
     - low
     - The interface counts the edges from the first edge that samples the pin at its new level.
     - The bench moves reset pins 0.3 ns after a ``core_clk`` edge, so it does not exercise the window.
   * - DR-27
     - L2 requests issued on the three edges after ``core_rst_n`` falls reach an L2 side that already holds its counts
       in reset.
     - low
     - The interface lets the L2 side drop them without a credit. The block's counts restart at their reset values.
     - The core_reset run with L2 traffic.
   * - DR-28
     - The L2 turn rule did not say when a slice has a beat to send, and a store fills its pack register only every
       fifth cycle.
     - low
     - A slice has a beat to send when its pack register is full or a load read waits (interface, "L2 link").
     - Not checked by the bench, which checks per-slice beat order only.
   * - DR-29
     - The swap budget leaves out the L2 read latency, and the measured swap time overlaps a store with a load.
     - low
     - The plan states the budget without latency. A separate store-then-load measurement is not made yet.
     - The workload's ``tile_swap_cycles``.
   * - DR-30
     - One slice waiting for a free buffer fills a lane buffer with its quads, so that lane stalls and the other slices'
       commands behind it wait too.
     - low
     - None. The block's rate then falls to that of the waiting slice, which the ping-pong budget keeps rare.
     - Not measured.

One finding is not a fault. The static IR drop is judged at TT and grows by about 23% at SS, so the top's power mesh
is designed with that in view.

First full pass
---------------

The first pass of both levels through routing and sign-off (slice runs S1 to S4, top runs T1 to T5) showed the
faults below. Most fixes needed a new layout, which runs S5 and T6 carry.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-31
     - The top's clock is repaired, not designed. The tree builder already spreads the top's registers from 390 to
       590 ps at placement (run T1's record). Slices 1 and 3 are fed around the array over about 370 um of branch,
       although their pins sit 87 um from the crossing of the channels. Over the flat block run T3 reads 810.9 ps of
       insertion and 314.1 ps of skew at SS against 595 and 100 ps. The 10,181 hold buffers of T5's tree stage and
       its port skew follow from it.
     - high
     - A designed distribution. A trunk runs along the horizontal channel to the junction of the channels. Slices 0
       and 2 are fed from the west band beside their pins, and slices 1 and 3 from the junction up and down the
       vertical channel. Taps in the bands, matched to the slices' arrival, feed local trees for the top's registers.
       The budget at SS with the 5% late derate is:

       - block ``core_clk`` pin to each slice clock pin at most 260 ps, the four within 15 ps;
       - slice clock pin to its sinks 230 to 290 ps, with a spread of at most 60 ps;
       - top flops and staging SRAMs within 30 ps of the mean over the slices' sinks;
       - flat block insertion at most 560 ps and skew at most 90 ps, at every corner.
     - Runs T6 and T7: core_clk over the flat block 583.3 ps and 93.5 ps at SS in T7 (T6 585.4 and 86.9), within 595 ps and 100 ps, not within the 560 ps and 90 ps budgets; ring_clk skew 47.6 ps in T7 (T6 288.9). Run T11 (DR-51): 547.0 ps and 73.7 ps at SS, slice pins 254.6 to 255.7 ps, budgets met but for the window (522 top sinks more than 30 ps from the slices' mean at SS); the window stays open.
   * - DR-32
     - The slice spends most of the skew budget. Its late insertion spans 214 to 325 ps in run S1, and the timing
       views of run S4 give 228.6 to 289.8 ps at SS, a spread of 61.2 ps.
     - high
     - The slice's spread is held to 60 ps at SS, and every corner is reported. The outline, the pins and the SRAM
       places are kept.
     - Run S5: 237.3 to 281.4 ps at SS, spread 44.1 ps; TT 44.0 ps, FF 45.0 ps. Closed.
   * - DR-33
     - The scan chains are stitched by location before the clock tree, so neighbours on a chain hang on different
       branches. After hold repair at the tree stage on T4's placement, 1,812 endpoints were short at FF, 609 of them
       between lane buffer entries and 229 in the pack registers, nearly all on scan paths.
     - high
     - The top's chains are stitched again after the tree and ahead of hold repair, so that consecutive flops share
       a leaf or hang on neighbouring leaves. Each run record gives the hold buffers inserted.
     - Run T6: chains restitched leaf by leaf before hold repair; 4,168 hold buffers (T5 10,181). Closed for the restitch; hold buffers stay reported per run.
   * - DR-34
     - The worst setup path of T5 (-125.6 ps) runs from the distributor's ``send_entry[3]`` through five fanout
       buffers (about 400 ps at SS) to the south slices' ``slice_quad_data`` registers, and it lost about 150 ps
       between the tree stage and the route. One ``send_entry`` register of each lane drives the read multiplexer
       of all 161 data bits.
     - high
     - The read select and the steering registers are replicated in the RTL, eight copies (``READ_COPIES``), one for
       each group of about 20 data bits of each lane. A keep attribute on their process keeps them apart through
       synthesis (256 ``send_entry`` flops in the netlist of run T6). Setup is repaired after the tree on global-route parasitics.
     - Run T6: the worst setup path of T5 is gone; setup -13.0 ps at SS on 6 endpoints (open).
   * - DR-35
     - The scan ports carried the functional budget of 45% of the period outside, at the slice and at the block. The
       feed-through ``scan_out[5]`` from slice 1 was then left 10% of the period for its top wire and missed by
       99.6 ps in T5.
     - medium
     - ``scan_out`` is defined only while ``scan_en`` is high (interface, "Top-level ports"), so the scan ports take
       no outside delay outside shift. ``constraints/mulberry_ez.sdc`` gives them none in func and flow, and
       ``constraints/mulberry_slice.sdc`` none in func. The slice's layout flow keeps the 45% on them.
     - Runs S5 and T6: the sign-off refuses a budget of 0, so the scan ports take 10% of the period outside in func; S5 passes, and T6 has no scan port miss. Closed.
   * - DR-36
     - T5's global route ended with 250 overflows, and detailed routing started anyway. Capped at 21 passes, it left
       9 markers at slice 3's north-east corner (VSS and ``tile_out_data[13]`` on M4), 2 of which the DRC deck
       reads.
     - high
     - The cause at that corner is removed in the floorplan. Detailed routing starts only from a global route
       without overflow and runs to zero markers without a pass cap. A scripted ECO stage takes whatever remains.
     - Run T6: global route without overflow, detailed route to 0 markers in five passes without a cap, ECO route clean, DRC clean. Closed.
   * - DR-37
     - The layout pictures showed only the M8 and M9 mesh, which hides the placement, the macros and the slices.
     - low
     - Placement pictures with the mesh hidden, macros and slice outlines drawn and cells coloured by unit, and a
       routed view without M8 and M9.
     - ``runs/layout_top_place.png`` and ``runs/layout_top_route.png`` (T6), ``runs/layout_slice_place.png`` and ``runs/layout_slice_route.png`` (S4). Closed.
   * - DR-38
     - Two rows of ``signoff/pending`` (``lock_cells_mulberry_slice`` and ``lock_cells_mulberry_ez``) stated that
       the locked ``cells`` settings misstate the specification.
     - low
     - No requirement is misstated. The locked ``cells`` is the planned synthesized size that the sign-off's size
       check reads, twice each level's estimate, and the specification's estimates stay the figures that we report
       against. Both rows are removed, and the plan states the setting's role ("Measured sizes"). The top
       synthesizes above its 30,000 (DR-39).
     - The plan and ``signoff/pending``. Closed.
   * - DR-39
     - The top synthesizes to 36,967 cells against its estimate of 15,000 (run T5). The distributor with its lane
       buffers alone gave 18,582 in run B4.
     - medium
     - A corrected estimate by unit, from a synthesis of the frozen RTL with its modules kept (plan, "Top by
       unit").
     - Synthesis of the RTL of commit ``bc8b0da``. Closed.
   * - DR-40
     - The targets reported no cells as placed, while the specification gives about 115,000 cells and 66 SRAMs for
       the block.
     - medium
     - Logic cells as placed by level and in total, without fill, tap and decap cells, and the SRAM count, read from
       the routed databases (plan, "Routed sizes"). The block holds 198,885 logic cells and 66 SRAMs.
     - Runs S4 and T5. Closed for the count, and the size itself stays above the specification's figure.
   * - DR-41
     - Synthesis merges registers that load the same value. The four band copies of the reset became
       ``reset_west`` and the four slice reset registers ``slice_rst_n[0]``, so one register in the west band gated
       ``l2_req_valid``, ``l2_rsp_credit`` and ``quad_ready`` across the die. In run T8a these ports missed setup by
       21.7 ps at the global route and by 14.6 ps after both ECO rounds.
     - high
     - A Yosys step ahead of synthesis (``flow/top/synth_keep.tcl``) splits those registers to bits and keeps them,
       and fails unless it finds all eight.
     - Run T8b: all eight registers in the netlist, and output setup met at every corner in its recorded sign-off.
       Closed.
   * - DR-42
     - A net detoured around a slice with one corner buffer keeps a leg with two L-shaped paths, one of them over
       the slice. Slew repair split that leg along the path over the slice in each of four rounds, and run T8a's
       first global route ended with 171 overflows across slice 0.
     - high
     - The detour puts a buffer at both corners, so each leg runs straight along a channel or band.
     - Run T8a: the crossing gone after one round, global route without overflow. Closed.
   * - DR-43
     - The tree stage levels the slice clock pins to the latest of them and matches the top's registers to the pins
       plus the slices' mean insertion. In run T8b's first tree stage the pins came out at 200 to 209 ps, the target
       fell to 455 ps, and the top's registers spread from 441 to 945 ps. The taps' fixed stage count also left the
       west bands' registers 37 to 46 ps late.
     - high
     - The pins are levelled to at least 250 ps. Each tap aims its registers' median and corrects by what the last
       round missed, a late gate moved to its tap's input gets stages for what it gains beyond its lateness, and the
       register taps are levelled again after the gates.
     - Run T8b's tree stage: 12,269 top sinks at 479.8 to 568.9 ps at SS on placement parasitics, target 501.8 ps.
       Its recorded sign-off fails the clock group on one port register 77.6 ps from the port registers' mean and one
       clock pin at 101.7 ps of slew at TT, and the flat check was not run (open).
   * - DR-44
     - The floorplan gives the east slices' control pins repeaters in the horizontal channel, constant pins too.
       ``slice_index[0]`` of slice 1 took its tie's level over a 166 um wire up the vertical channel, at 241.4 ps of
       slew at SS in run T8b (200 ps allowed).
     - medium
     - The third ECO round gives each slice pin that a buffer feeds from a tie cell a tie of its own beside the pin,
       and removes the repeater and the old tie (four pins). The placer put those ties in the vertical channel, which
       carries only wires, clock buffers and repeaters, so the fifth round moves each to the nearest band, behind a
       repeater beside the pin where the band is more than 30 um away.
     - Run T9's recorded sign-off: no pin over the slew limit at any corner; its channel check failed on the four
       ties. Run T10: the channel check passes (only buffers and inverters in the channels).
   * - DR-45
     - The tree stage left a register 110 um below its leaf buffer (clock slew 101.7 ps at TT in run T8b) and a lane
       buffer gate with one register behind ten delay stages, 75 ps after the port registers' mean (port skew 77.6 ps
       at SS against 58.8 ps).
     - medium
     - The third ECO round moves a register more than 40 um from its leaf, with more than 64 ps of clock slew at SS,
       to the nearest leaf of the same clock whose driver arrives within 20 ps (four registers), and shortens a delay
       chain whose port registers come more than 40 ps after their mean by the stages that bring them nearest it
       (3 of 10 stages of 24.6 ps).
     - Run T9's recorded sign-off: clocks pass at every corner and mode.
   * - DR-46
     - The SDC counts the port budgets from the register nearest the mean clock arrival, chosen when the SDC is read.
       The ECO sessions read it before their extracted wires, so they chose that register on a clock without wire:
       their input paths began 24 ps later at SS than sign-off's. Hold repair then saw the ``quad_valid`` paths to
       the lane buffers' gate enables as short and put two buffers on their shared part in the first round (setup
       -50.8 ps at SS in run T8b) and again in the third (-40.6 ps).
     - high
     - The fourth ECO round and the final top's ECO read the wires ahead of the SDC, remove the hold buffers on the
       worst paths of endpoints under 10 ps of setup slack, and hold the nets of paths under 60 ps of setup slack
       from hold repair, so that a short path is delayed beside its own endpoint. The first three rounds keep the
       old order (a later rebuild may move it there).
     - Run T9: setup +19.2 ps at SS on the round's view, and met at every corner in its recorded sign-off.
   * - DR-47
     - The flat block's check chooses the budgets' reference register among the slices' sinks too. At FF in run T8b
       it came 5.7 ps before the top's, and input hold paths into the lane buffers missed by up to 3.8 ps in the flat
       check where the top alone met them.
     - medium
     - The fourth ECO round and the final top's ECO give the core_clk data and scan inputs 10 ps more hold
       requirement and repair hold to a 10 ps margin (92 buffers in run T9).
     - Run T9's own flat timing check (``make checks``).
   * - DR-48
     - The ECO rounds time a path that leaves a slice through its fast view, which reads the slice's clock-to-output
       about 8 ps longer than flat timing of both netlists does. The rounds meant to take the slices' arcs 5% early
       for hold repair, but the SDC already derates every cell 0.95 early, so their 0.95 added nothing. In run FT3
       the flat check missed hold by 0.5 ps at FF on ``u_slice_3/tile_req_id_addr[23]`` into the tile engine, a path
       that the top alone met by 7.4 ps.
     - high
     - The final top's ECO lowers the slices' early derate to 0.90 for hold repair (about 10 ps at FF on that
       195 ps arc; 18 endpoints under its 10 ps margin on run FT3's database) and sets it back to 0.95 after it.
       The base top's rounds are not run again: run T10's flat check passes.
     - Run FT4: 520 hold buffers in its ECO, hold +11.6 ps at FF in its recorded sign-off, and its own flat timing
       check passes in both modes at every corner (func hold +4.3 ps at FF, ``make final-checks``). Closed.
   * - DR-49
     - The plan and the README read the bound 1,024 + 3R - 4E cycles as saying that twelve entries a lane would meet
       16 samples per clock at runs of 16 in phase with an ideal match. That bound is necessary, not sufficient: a
       pass at 16 samples per clock has no stall, and then the lane buffers hold at least 6R - 9o quads (o the lane
       offset), 24 entries a lane at runs of 16.
     - high
     - Not fixed in the design. Run B5 measured 8 to 32 entries a lane with two match orders (``make
       inphase-sweep``): none reaches 16 at runs of 16, and the top synthesizes to 73,046 cells at 24 entries, beyond
       the 45,000 that sign-off's size check allows (1.5 times the locked 30,000). The plan and the README now state the bound, and the in-phase goal
       stays open with it as the reason (until DR-53).
     - Run B5 (``runs/r18_inphase_depth.rst``); the goal's pending rows, removed with DR-53.
   * - DR-50
     - The final slice's sinks reached 222.0 ps at SS from its clock pin (run F3), under the 230 ps floor of the
       slice's window, and its mean insertion ran about 14 ps ahead of the base slice's, to which the final top's
       tree (the base top's) was matched. The window stage swaps single leaf buffers and lifted only the earliest few
       of the 1,456 sinks under 230 ps.
     - medium
     - A stage of the final chain after the window stage (``eco/final/slice_root_shift.tcl``) moves the whole tree
       later: the buffers nearest the pin take RVT, level by level, while the latest sink stays 5 ps under the
       ceiling. Six swaps in run F4 gave 239.2 to 279.4 ps at SS, mean 251.5 ps (base 248.8 ps).
     - Run F4's recorded sign-off (SIGNOFF PASS) and its per-pin insertion reports; run FT5, the final top on F4's
       views: flat hold +7.7 ps at FF and flat skew 80.2 ps at SS in its own checks (FT4 on F3: +4.3 ps and 89.5 ps).
       Closed.
   * - DR-51
     - On run T10's routed wires the top's core_clk registers came 528.1 ps on average at SS against the tree
       stage's target of about 502 ps, and up to 570.6 ps behind the first ECO round's clock split buffers, over the
       design budget of 560 ps; 1,665 top sinks lay more than 30 ps from the slices' mean, and slices 0 and 3's clock
       pins at 262.0 ps were over their 260 ps (the flat clock check's budget lines, which it now reports).
     - medium
     - A sixth ECO round on the routed database (``flow/scripts/top_eco6.tcl``): the slice pins over 256 ps take
       SLVT on the buffers of their branch nearest the pin; each tap, and then each clock gate, whose registers are
       later than the target by more than half a stage loses the levelling stage or split buffer ahead of it; the
       SDC is read again on the new tree before repair.
     - Run T11 (``runs/r19_top_sink_window.rst``): flat core_clk 473.3 to 547.0 ps and 73.7 ps of skew at SS
       (67.7 TT, 64.8 FF), slice pins 254.6 to 255.7 ps, SIGNOFF OPEN on the in-phase goal alone (PASS in run
       T11r, DR-53). Closed for the
       insertion, skew and pin budgets; the window is open with 522 top sinks outside it at SS.
   * - DR-52
     - Hold repair times its buffers without wire, and an input port's hold paths take 10 ps for the flat block on
       top of the margin. In the first trials of run T11 it gave the ``vis_ready[1]`` input two BUFx2 hold buffers
       (46 and 58 ps at SS on the routed wires) on a path with about 73 ps of setup slack, which the final database
       then missed by 31 to 43 ps at SS; without them its func hold slack at FF was about +8 ps.
     - high
     - Nets on paths from an input port with less than 120 ps of setup slack at SS are held from hold repair, in
       the base top's sixth round and in the final top's ECO; the 60 ps rule for other paths stays.
     - Run T11: setup +20.7 ps at SS and hold +7.7 ps at FF in its recorded sign-off, flat func hold +2.3 ps at FF
       in its own check. Run FT6, the final top's ECO with the same rule: setup +18.4 ps at SS and hold +9.7 ps at FF in its recorded sign-off, flat func hold +9.7 ps at FF. Closed.
   * - DR-53
     - Both tops' sign-off configurations held the four-lane in-phase rate to 16 samples per clock by a goal of
       their own, not one of the locked limits. Its patterns of runs of R quads per slice ask one slice for four
       quads a clock over R clocks, up to 16 clocks, where the specification states in-phase traffic as two lanes
       alternating between two slices and the workload's patterns ask a slice for at most two quads a clock over
       at most two clocks. A pass of four-lane runs at 16 needs at least 6R / 4 lane buffer entries (DR-49), so no
       finite lane buffer meets the goal at every R, and at runs of 16 the top synthesizes to 73,046 cells against
       the 45,000 that the size check allows. With the goal neither top could give SIGNOFF PASS at any depth inside
       the locked limits, and the rate is not a closure item of the specification.
     - medium
     - The configurations compute and record ``bench_inphase_samples_per_clock`` with no bound, and the two
       pending rows go. The workload's figure (``bench_samples_per_clock``, two lanes in phase, in opposite phase
       and in pairs on every lane pair) stays held to 16 by the locked goal. The README lists the four-lane figure
       (14.8) with its bound as an open performance item; the RTL and the layouts do not change.
     - Runs T11r and FT6r (``runs/r20_signoff_release.rst``): T11's and FT6's databases, recorded sign-off
       SIGNOFF PASS with the same recorded figures, 14.8 recorded for the four-lane rate. Closed.
   * - DR-54
     - A mutant that holds bit 26 of the tile port's beat offset at 0 in the ID address survived at both slices in
       the release runs of run RL: every bench run drew tiles in rows 0 to 2 of a surface 8 tiles wide, so bit 19 of
       the tile offset ``(tile_y << pitch_log2) + tile_x`` was never set, although the interface allows rows up to
       255 and ``pitch_log2`` up to 15.
     - medium
     - The tiles test ends with one tile on each slice at rows 128 and 129 of a surface 4,096 tiles wide, two loaded
       and two cleared, all four stored, so that every load and store address carries that bit.
     - Run B6 (``runs/r21_far_tiles.rst``): the tiles test passes on the RTL and fails on a copy with that bit held
       at 0 ("L2 write to 00480000 that no store expects"); the mutant is caught in B6's draw. Closed.
   * - DR-55
     - Three slices loading at a read latency drawn from 20 to 60 cycles took 850 to 1,002 cycles from first read to
       visible quad against 612. A slice's beats that arrive together are staged, every later beat of that slice
       follows them through staging because its beats keep arriving at its unpack rate, and each staged beat takes
       a write and a read of the single staging port, six accesses in four cycles for three slices.
     - high
     - Response credits pace the beats (``doc/plan.rst``, staging). A granted read's credit goes back only when its
       beat would reach the unpack register as it empties, one measured credit round trip later, so early beats
       wait in L2.
     - Run B10 (``runs/r27_tile_engine.rst``): ``load_rate`` with one to four slices at drawn latencies, 584 to 599
       cycles at 20 to 60. Run B11 (``runs/r28_tile_engine_staging.rst``): with DR-57's mend, ``load_rate`` passes
       with seeds 1 to 16 in both revisions. Open: not laid out.
   * - DR-56
     - With the first claim on the link passing to the slice after the one granted, a load beside stores read once
       in six cycles (777 cycles at latency 1 against 553): a store whose pack register filled on the load's turn
       took it, and the load waited four cycles for its next turn.
     - high
     - A load goes ahead of every store in its own slice's turn, and a slice may send only when every slice that
       waited at its last beat has sent since, which keeps the link-turn rule at any request credit pace.
     - Run B10: one to three slices loading beside stores, 525 and 544 cycles at latencies 1 and 20, and ``tiles``
       with request credits every 4, 8, 12, 16 and 13 cycles, no beat out of turn. Open: not laid out.
   * - DR-57
     - With DR-55's pacing, ``load_rate`` run with seeds 1 to 16 missed in every seed. In three seeds three slices at
       read latencies drawn from 20 to 60 took 824 to 829 cycles against 612: the unpack registers shared one source,
       so a response could not bypass staging while a staged beat entered another slice's register, and one such
       meeting staged the next slice's beat in turn, every beat from then on. In every seed one load after a rise of
       L2's response turnaround waited on the round trip measured before until its first credit returned (658
       cycles against 652).
     - high
     - A response that cannot enter its unpack register, because the shared source is taken by a staged beat or
       the register is not yet free, and is its slice's next beat waits in the held register and enters from there
       (DR-58). While a credit's response is out longer than the last measured round trip and at most one slice
       loads, the measure follows its count. The bench runs six three-slice rounds at each drawn latency range.
     - Run B11 (``runs/r28_tile_engine_staging.rst``): with a source multiplexer for each unpack register,
       ``make load-rate-seeds``, 16 of 16 seeds pass in both revisions. Run B12
       (``runs/r29_tile_engine_held_beats.rst``): with DR-58's held entry on one shared source, 16 of 16 seeds pass
       in both revisions, three slices at drawn latencies 563 to 593 cycles. Open: not laid out.
   * - DR-58
     - Where L2 used a returned response credit a fixed 4 to 12 cycles after it came back, loads on two and three
       slices at read latencies drawn from 20 to 60 took up to 706 cycles against 612, in each of 16 seeds. A beat that
       came a cycle early found its unpack register still busy and was staged; its write and read then brought it a
       cycle late, the beats whose credits had gone back before came a cycle early in turn, and the slice held at
       four words in five cycles.
     - high
     - A beat that cannot enter its unpack register and is its slice's next waits in the held register and enters
       from there as the register frees, without the staging port. A late beat then costs its lateness once, and
       the credits need no slack. The unpack registers share one source again. The bench's ``load_rate`` runs two
       rounds each of two and three slices at drawn latencies 20 to 60 with turnarounds 4, 6, 8, 10 and 12.
     - Run B12 (``runs/r29_tile_engine_held_beats.rst``): ``make load-rate-seeds``, 16 of 16 seeds pass in both
       revisions, the turnaround rounds at 583 to 601 cycles (at least 11 inside); B11's engine misses them in 16 of
       16 seeds, and ``make load-rate-seeds-bad`` (no held entry) in 15 of 16. Where L2 draws each credit's
       turnaround from 4 to 12 (``make load-turnaround-drawn``), every load misses, by up to 95 cycles. Open: that
       case, and not laid out.
