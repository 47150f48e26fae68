Design review
=============

The plan of the store coalescing unit was reviewed before design work, from
the requirements and the plan alone. The reviewers worked concrete cases
through it: ordinary operation (O), limits, errors and mode changes (L), and
the budgets (B). Every finding below came with a failing case, and the plan
was fixed before the RTL. The last column names the test or run that
covers each finding and its result, or says what has not run yet.

Each row gives the failing case, its severity, the fix or the reason for none,
and what covers it.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1, B2
     - The grouper makes one group a cycle, so a half-warp with a 32-byte
       stride (eight groups) has its last group written at edge 12, and one
       with a 64-byte stride at edge 20. The plan counted the 8-cycle bound
       from entry into the grouper, not from accept.
     - high
     - The bound is stated from accept as ``4 + k`` edges for ``k`` groups, so
       it holds for up to four groups. No pipeline at one group a cycle can do
       better for more than eight, so the three spare cycles are not spent.
       The integration notes give the figures to the owner of the store check.
     - latency bench (``make sim``): writes seen at edges 5, 8, 9 and 20
       for ``k`` = 1, 4, 5 and 16, passing
   * - O2
     - About 196 flits of buffering hid a slow drain. At 0.91 flits a cycle
       (32 credits over a 35-cycle round trip) the workload still printed 2.00
       cycles per warp over 1,000 warps, while a long stream would run at 2.19.
     - medium
     - The workload withholds credits until the intake stalls, then returns
       each credit 24 cycles after its flit and measures 4,000 warps with the
       backlog full.
     - workload run of the sign-off bench: 2.00 cycles a warp, goal
       ``bench_cycles_per_warp`` passing
   * - O3
     - Lane 3 active with ``st_be[15:12]`` = 0 formed a group with an empty
       mask. It evicted a live line, its own victim was never read and its
       slot never freed. About 16 such stores hang the bank and every later
       flush.
     - high
     - A lane takes part only if it is active and has a byte enable set. An
       evicted entry with an empty mask frees its slot at once.
     - zero_enable run with a flush that completes, passing, and the bank's
       slot-accounting assertion in every run
   * - L1, B3
     - The draft register-port limit named ``cfg_*``, which matched only the
       ``cfg_clk`` pin. Every ``csr_*`` port fell to the 470 ps catch-all row,
       4 ns looser than 45% of ``cfg_clk``.
     - high
     - The locked row names ``csr_*``.
     - early sign-off of both levels in CI, sdc check passing
   * - L2
     - Register inputs were sampled straight into ``clk_core``. With the
       request 0.1 ns and the address 4.4 ns after a ``cfg_clk`` edge, both
       inside the budget, the synchronized request arrived 1.87 ns after the
       core edge and the wrong register was written. The 0.937 ns crossing
       bound also failed by 3.6 ns through the input delay.
     - high
     - Every ``csr_*`` input is captured in ``cfg_clk`` flops at the east edge.
       Only the registered request is synchronized, and the registered address
       and data cross as data qualified by it.
     - registers run with skewed inputs, passing. The crossing check passed
       on the placed top once, outside CI, and is pending for the routed
       layout
   * - L3
     - ``st_ready`` and ``l2w_valid`` stayed high at the first edge after
       ``rst_core_n`` fell, so a store was taken into logic in reset and lost,
       and the NoC stop was left one credit high. ``csr_ack`` could rise about
       20 ns into a core reset for a write that the reset undid.
     - high
     - Both outputs fall at the first edge that sees the synchronized reset,
       and the logic behind them is reset one edge later. A ``cfg_clk``
       synchronizer of ``rst_core_n`` holds ``csr_ack`` low. The minimum
       reset is 4 ``cfg_clk`` plus 4 ``clk_core`` periods. This replaces the
       asynchronous gating first chosen (second review, case 3).
     - resets runs (two seeds): each reset alone in mid-traffic at the
       minimum length, both together, and in every cycle of a register
       transfer, with assertions on ``st_ready``, ``l2w_valid`` and
       ``csr_ack``, and the register port's reset cases (``csr_resets``,
       run within them), passing
   * - L4
     - With 20 flits in the NoC stop, a 64-cycle ``rst_core_n`` reloaded 32
       credits, and a flush then sent 26 flits into 12 free places.
     - high
     - ``rst_core_n`` is also the L2 link's reset, and the stop is reset with
       it. The integration notes say so.
     - resets runs, whose NoC stop model is reset with the core and checks
       its own occupancy, passing
   * - L5
     - A store accepted at the edge at which ``flush_req`` rose was still in
       the grouper, placement or on the group bus when every bank reported
       empty. ``flush_ack`` rose and the line stayed in its entry.
     - high
     - The intake accepts nothing while ``flush_req`` is high, and
       ``flush_ack`` waits for the skid buffer, grouper, placement, group bus,
       every bank and the drain to be empty.
     - flush runs (two seeds) with stores in every stage and with no
       credits, passing. The link model checks the same handshake
   * - B1
     - Two columns of four SRAMs with inward pins put the outer column's 800
       pins and the 592 feedthrough bits on the M6 tracks over the inner
       column, 1,376 against about 1,100.
     - high
     - One column of four along the outer edge, the other four in pairs at
       the north and south edges, no pin edge facing a macro. The pairs stand
       upright (second review, case 2).
     - floorplan check of the placed bank in CI (passing), and zero
       global-route overflow of the routed bank (run bank-6)
   * - B4
     - The locked cell ceilings (40,000 for the bank, 38,000 for the top) are
       twice the estimates, so the size check passes a design far above the
       plan.
     - medium
     - No change. The ceiling only bounds the size check, because synthesis
       settings alone move the count by half. ``ENTRIES`` is set from the
       first synthesis, and the count is reported against 20,000 and 19,000.
     - cell counts in the run table: bank 20,142, top 34,804 of its own
   * - B5
     - At 52% of the 4,800 um2 synthesized area the bank is 9,126 um2, and
       scan, taps, SRAM hold buffers and repair add 8 to 24%, for a routed
       utilization of 58 to 63%.
     - medium
     - The outline is sized from the routed area, about 10,700 um2
       (84 x 127 um), and measured at the first full pass before RTL freeze.
     - outline 93.96 x 140.94 um measured 53.3% after routing (run
       bank-6); the frozen outline of 96.12 x 144.18 um is held to 52% by
       the project's utilization check in make signoff


Second review
-------------

A second review of the fixed plan found these five cases, and each changed
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - case
     - failing case
     - severity
     - decision
     - covered by
   * - 1
     - A one-group half-warp accepted one edge after a 16-group half-warp
       waits for all sixteen groups and is written at edge 20, not 5. The
       8-cycle bound did not say that it needs an empty intake.
     - high
     - The bound holds only from an empty skid buffer and an idle grouper.
       The integration notes give the worst wait, and the interface
       specification gives the exact formula behind queued half-warps.
     - latency bench: back-to-back half-warps of 16, 16, 16 and 1 groups
       written at edges 20, 36, 52 and 53 as the formula gives, passing
   * - 2
     - Four SRAMs of each bank were planned rotated by 90 degrees at the north
       and south edges. ASAP7 FinFET macros cannot be rotated, so the
       placement is illegal.
     - high
     - Only R0, R180, MX and MY are used. The north and south SRAMs stand
       upright with their pin edges toward the logic, and the floorplan check
       rejects any other orientation.
     - floorplan check of the placed bank in CI (passing), seen to fail on
       a rotated SRAM in tests/cases
   * - 3
     - ``st_ready``, gated by an asynchronously cleared reset flop, fell at the
       moment ``rst_core_n`` was asserted, anywhere in the cycle. It could
       change inside the setup window of the load-store unit's flop, so the
       two sides could disagree on whether a store was taken.
     - high
     - Reset assertion is synchronized into ``clk_core``. ``st_ready`` and
       ``l2w_valid`` are plain flops that fall at a clock edge, and the logic
       behind them is reset one cycle later. The minimum reset length covers
       these cycles.
     - resets runs, passing. Both outputs come from plain flops, which the
       crossing check of the routed top is to confirm (pending)
   * - 4
     - A write of 32 to ``CREDIT_INIT`` with 20 flits in the NoC stop let the
       unit send 32 more into 12 free places. Had the write changed only the
       register, it would have had no effect until the next reset.
     - high
     - The write takes effect on the register and the live count only while
       no flit is outstanding and the drain FIFO is empty. Otherwise it is
       ignored. ``rst_core_n`` restores 32.
     - registers run writing ``CREDIT_INIT`` with flits outstanding and with
       the link idle, passing. The link model found that a write of 0
       deadlocks the link, so such a write is ignored too
   * - 5
     - The top's static IR-drop check had no power figure for the four banks,
       so the top's 1.5% would have been judged with the banks drawing
       nothing.
     - medium
     - The top's sign-off counts each bank at the power of its own sign-off
       run, drawn at its M6 supply pins, which is the sign-off command's
       default for a hardened block. The integration notes state it.
     - IR-drop check of the top's sign-off (run top-6): fails at 7.83% on
       VDD and 11.15% on VSS, and the banks' power is not yet counted
       because the bank has no passing whole run on the top's GDS

Review of the intake change
---------------------------

The intake and grouper were changed after RTL freeze, because the top missed
its placed stage margin: the skid buffer now holds only the raw lanes, and the
120 half-line compares of lane pairs are made from the head entry inside the
grouper's cycle. Two reviews were made from the specification, the interface and the diff
alone, one of each form of the compare that was placed. Both worked the skid
buffer through stalls, flush and each reset, back-to-back multi-group
half-warps, single-bit address differences including bits 4 and 37, and the
latency bound. The first ran the old and new RTL side by side in the
simulator (40 random seeds and 304 directed half-warps, no difference) and
proved them equal at a reduced size of 6 lanes and 7 address bits; the full
size did not finish. It also found that comparing every lane with the
leader's selected half-line made the grouper's loop half as deep again,
which the placed runs confirmed, so the pairwise compares were kept. The
second compared a cycle model of the old and new logic on 9 traffic mixes of
20 seeds each. Neither found a functional difference.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - case
     - failing case
     - severity
     - decision
     - covered by
   * - R1
     - The bound behind queued half-warps was stated as ``36 + k`` edges. A
       half-warp is accepted only while the second skid entry is empty, and
       the head has then made its first group, so the worst case is
       ``19 + k`` (35 for ``k`` = 16). A store check built on ``36 + k``
       would miss a regression of up to 17 cycles.
     - low
     - The interface and the integration notes state ``19 + k`` with every
       bank's ``grp_ready`` high.
     - latency bench asserts the bound on every back-to-back half-warp,
       passing; seen to fail with the bound set one edge lower
   * - R2
     - The specification counted ``grp_ready`` among the flop-to-flop
       boundary paths with 839 ps. In the top it selects the grouper's stall
       and reaches the skid buffer's clock-gate enables and ``st_ready``.
     - medium
     - The specification states that the path runs through the grouper's
       logic and is timed with the top. No budget changes.
     - the top's setup at sign-off and flat timing of the top with the banks
   * - R3
     - The comment on ``st_ready`` said that it stays low for a cycle after
       the buffer has room. It is made from the second entry's next state,
       so no cycle is lost.
     - low
     - Comment corrected.
     - latency bench: a half-warp accepted the edge after the head pops
   * - R4
     - The specification's cell-count paragraph still described the
       registered compares of the two skid entries.
     - low
     - Rewritten with the measured counts of the changed top.
     - cell count of the top's synthesis in runs/

Wire estimates and views
------------------------

Reading the project's checks and integration notes after release 1.2 found
four faults in how the layer RC target and the bank's view were measured.
They were worked in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - case
     - failing case
     - severity
     - decision
     - covered by
   * - R9
     - The RC check, the flat check, the bank's views and the hand-off SPEF
       read the flow's extraction, and the sign-off extracts the layout
       itself. The flow's extractor read 5.1% (bank) and 5.9% (top) more
       capacitance on nets over 20 um than the sign-off's from the same
       layout and rules, and put the top's worst setup slack 9.5 ps lower
       (83.3 against 92.7 ps on top-33).
     - high
     - The flow extracts with the sign-off's extractor, rules and via
       resistance from its DEF, and its SPEF equals the sign-off's. The RC
       target is judged against it.
     - ``check-extraction-scu_bank`` and ``check-extraction-scu`` on every
       ``make signoff``; the layout tool's own extraction is their bad
       case
   * - R10
     - The RC check judged a global route that it made itself on the final
       database, not the route stage's estimate that the last repair acted
       on. On the final database the router in fact routed no net, because
       every net had wires, and the estimate read the route stage's guides.
     - medium
     - The route stage writes its estimate and the check judges that,
       leaving out nets changed after it. Its own route now removes the
       wires first. The table is refitted to the route stage's routes and
       the sign-off's extraction. Per-layer routing capacity set from the
       drawn use (more of M3 held back, less of M5) brought the global
       routes' layers near the drawn ones but made the correlation worse,
       and was not kept.
     - ``check-rc-scu_bank`` and ``check-rc-scu``, with the heavy
       extraction as bad case; trials of the record "Layer RC correlation"
   * - R11
     - The clock trunks carry a double-spacing rule, and the layer table
       priced them as signal wires, 21% high at the top.
     - medium
     - Neither estimate of the layout tool can price clock nets apart
       without changing how every net is estimated. The table is fitted to
       the signal nets, and the check gives the clock nets' error and what it
       costs in slack at the placement and the route stage.
     - ``check-rc-scu_bank`` and ``check-rc-scu``
   * - R12
     - Flat timing gave ``scan_out[19]`` +107.9 ps and the sign-off +150.0 ps
       through the bank's view, so the view seemed 42.1 ps optimistic.
     - medium
     - Traced arc by arc. In one timer the view reads 3.5 ps pessimistic on
       that path. The difference lies in the timers: at an output port the
       sign-off's counts the budget from the reference register's late
       clock arrival without reconvergence credit, the layout tool's from
       its early arrival with it, 47.2 ps apart on that port. The views'
       script was not changed.
     - ``check-view-boundary``, each level's view against flat timing pin by
       pin, with a bank view made 10% fast as its bad case

Review of the single-lane plan
------------------------------

The plan of ``CTRL.SINGLE_LANE`` for release 1.4 (specification, "Single-lane
mode", and the interface specification) was reviewed by one reviewer who got
only the requirements and the plan. The review worked the mode through the
grouper (switches of the bit at every group of a half-warp, in both
directions, empty and one-lane half-warps), the banks' merge order across an
eviction, the counters, backpressure and the latency bounds, recomputed
them, and found the grouping, the byte order and the bounds ``4 + k`` and
``19 + k`` sound with ``k`` the lanes. It found five faults.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - case
     - failing case
     - severity
     - decision
     - covered by
   * - E1
     - With the bit at 1 a fully coalesced half-warp accepted into an idle
       intake has its last lane written at edge 20 (35 behind a queued
       half-warp), and any half-warp of five lanes misses the load path's
       8-cycle assumption, which the plan did not say.
     - high
     - The specification and the integration notes state it, and tell the
       store check's owner to set the bit only where loads to stored lines
       wait by other means, such as ``STATUS.BUSY``.
     - the latency bench on the patched RTL, with ``k`` the lanes
   * - E2
     - From the ports a bench could not tell which group was the first in
       the new mode, because the write is performed somewhere between the
       request and the acknowledge, up to about 85 ``clk_core`` edges.
     - medium
     - The interface gives the window in port terms and states that exactly
       one switch lies in it, which the group bus at the banks' ports shows.
     - the bench's single-lane test, with the bit written in mid-traffic in
       both directions
   * - E3
     - The cone copy that the ECO uses takes in the grouper's compares and
       its one-cycle loop, thousands of cells, where the RTL change is a gate
       per lane, and the plan gave no cell budget, timing check or proof.
     - medium
     - The plan keeps the cone copy, which finds its cells by register name
       and needs no net of the routed netlist to keep its meaning, and gives
       the budget from the cones and the repair that follows (at most 7,655
       added and 7,713 removed). The ECO's sign-off times the grouper again
       and proves the ECO's netlist against the patched RTL.
     - ``make eco-cones``; the ECO's sign-off in the release run of release
       1.4, with its frozen check and goals
   * - E4
     - While a flush evicts, a group of the same line may meet the entry
       before or after its eviction, so ``HITS`` and ``MISSES`` are not
       defined apart, and the mode makes that common.
     - low
     - The interface states that each group counts once in one of the two
       and which is free.
     - the bench's single-lane test checks their sum during a flush
   * - E5
     - The row of back-to-back halves of a coalesced warp and the workload's
       2.00 cycles a warp assumed the bit at 0.
     - low
     - The row says what the mode changes, and the workload run keeps
       ``CTRL`` at its reset value.
     - the workload run of the patched bench

Review of the single-lane ECO
-----------------------------

Release 1.4's ECO revision and its records were reviewed against what a
team expects of a functional ECO. Four findings followed, and release 1.5
deals with each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - case
     - failing case
     - severity
     - decision
     - covered by
   * - E6
     - The ECO copied the fan-in cones of 83 registers for a change of one
       gate per lane and one register bit. It added 7,312 cells and removed
       6,137, one in seven of the top's placed cells, routed 17,935 nets
       again and took longer than a rebuild of the top, and the grouper's
       compares and loop left their signed-off placement.
     - high
     - The ECO is redone at the routed top's own nets: 26 patch points on
       the lanes' group and remaining-next bits, 55 gates and the register,
       proven equal to the patched RTL before layout. Only the touched nets
       and those over new pins are routed, with every other wire held. The
       bounds are derived from the patch (specification, "Single-lane
       mode"). This replaces the decision of E3.
     - ``make eco-prove`` and its bad case ``check-cases-eco-proof``; the
       ECO's sign-off (frozen table, goals, equivalence) in the release run
       of release 1.5; record "Single-lane patch"
   * - E7
     - The view against flat timing, the SLVT share, the read-return stages
       and the extraction check ran on the release top only, while the ECO
       revision's views are handed off.
     - medium
     - ``make checks-eco`` runs them on the ECO revision too. Stage margins
       and RC correlation stay out, since an ECO has no placement or tree
       stage of its own.
     - ``make checks-eco`` in the release run of release 1.5
   * - E8
     - On a build without the bank's final layout, ``make final-scu`` built
       the whole top against the placed bank's views without an error.
     - medium
     - The top's synthesis and layout read only views written from the
       bank's final database and extraction, so make routes the bank first.
       CI's early sign-off keeps its own views of the placed bank.
     - ``make final-scu`` on an empty build folder, which gave release
       1.4's bank and top DEFs
   * - E9
     - The committed pictures were 480 pixels wide, too small to show a
       channel route, a pin row or an SRAM pin.
     - low
     - The routed top, the routed bank and the ECO revision with its cells
       marked are committed at about 1,500 pixels, each labelled with its
       run, and the README keeps a small picture.
     - ``make pictures-routed``; the pictures in runs/

Review of release 2.0
---------------------

The plan for spare cells in both levels and a metal-only ECO on them
(``CTRL.COUNT_HOLD``) was reviewed before any of it was built, and its five
findings (E10 to E14) are answered in the plan. The new sections of the
specification, "Spare cells" and "Count hold", then had one more review by
a reader who had no part in them, with the first spare layouts and plans of
the ECO at hand, which gave E15 to E19.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - case
     - failing case
     - severity
     - decision
     - covered by
   * - E10
     - ``[[allow]]`` entries for the spares would match no finding, since the
       structure items judge ports, and fail the structure check. A pending
       row would leave every level open.
     - high
     - No entry and no pending row for spares. A sign-off failure on a spare
       is mended in the spare stage (the tie net's name, record "Spare
       cells").
     - sign-off of the bank and the top with no entry for spares
   * - E11
     - A spare flop with its clock or scan inputs tied falls outside every
       chain and fails the scan check, and a tied clock with a free scan
       input stops the stitch.
     - high
     - Spare flops are on ``clk_core`` and ``scan_en``, created ahead of the
       stitch, with only ``D`` tied and not don't-touch.
     - scan check of both levels, with every spare flop on a chain
   * - E12
     - A route of the touched nets alone can stop at a used spare's pin that
       the base route was free to cross, since the spare's open output had
       no net.
     - high
     - Held nets whose wires cover a used spare's pins on M1 or M2 are routed
       again and counted apart. The ECO's layers (M2 to M4) are chosen
       before it is routed, and the frozen ``layers`` lists the others.
     - the ECO's route and the router's check on the restored design; the
       frozen ``layers`` of ``scu_meco``
   * - E13
     - A hold set in traffic drops the hits and misses of groups already in
       ``GROUPS``, so their sum no longer equals ``GROUPS``.
     - high
     - "Count hold" states that the register map's rule holds where every
       hold was set and cleared while ``STATUS.BUSY`` was 0.
     - the bench's ``count_hold`` runs, exact counts across an idle hold
   * - E14
     - A trace of top-34 against the new layout spans neither release, and
       about 250 ps of the insertion lies inside the bank.
     - low
     - Release 1.2 and 1.3 are rebuilt from their commits, and the top tree
       is compared with each bank view's clock arcs.
     - record "Top clock tree trace"
   * - E15
     - The register file sits in the 11.5 um east channel, with one row of
       five clusters within 74 um. Scan flops have only ``QN``, so each of
       the 13 event gates is ``QN | hold``, which only OR2 builds in one
       cell, and a cluster gives at most four such gates. The plan took all
       five clusters, and gates sit up to 57 um from their flops, with no
       OR2 or NOR2 and one inverter left there.
     - high
     - The mix and the grid stay, because they were fixed before the change
       was mapped and are not tuned to it. The record gives the pool that
       is left near the counters, and the specification now says what the
       gate forms. A later block should weigh more inverters in a cluster,
       since every ECO on a register output of this kit needs one.
     - record "Count-hold ECO", its spare counts and distances
   * - E16
     - Nothing planned or checked the timing of the new paths before
       sign-off. With the hold bit unbuffered the flop drove 8 pins over
       81 um, and the first routed plan (meco-1) missed setup by 114.5 ps
       on ``STALLS``.
     - medium
     - The plan buffers the hold bit both ways and gives the nearest spares
       to the events with the least setup slack in the routed top. The
       routed revision is timed at once by the flow's final steps.
     - ``make final-scu_meco`` timing and the sign-off of ``scu_meco``
   * - E17
     - The spare stage honoured only hard blockages, so clusters stood in
       the west channel and in the 4 um strips in front of the SRAM pin
       edges, which keep room for repair's buffers.
     - medium
     - The stage treats every placement blockage as taken. The reach bound
       still holds (16.2 um in the bank, 24.2 um at the top).
     - ``make check-spares-LEVEL`` on bank-23 and top-40
   * - E18
     - "W" and "C" were the writes that set and clear the bit, so a later
       write of 1 during a hold would have moved W, while the RTL drops
       those events.
     - low
     - Both documents define W and C as the writes that change the bit.
     - the bench's ``count_hold`` runs, which write ``CTRL`` again during a
       hold
   * - E19
     - The specification quoted spare figures of layouts that no record
       held, and said that repair sizes the spare flop to ``SDFHx2`` only,
       where it also took ``SDFHx3``, ``SDFHx4`` and an LVT twin.
     - low
     - The figures are those of bank-23 and top-40, which the runs table
       holds, and the text gives every size that repair took.
     - record "Spare cells"; runs table
