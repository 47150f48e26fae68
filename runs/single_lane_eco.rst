Single-lane ECO
===============

Release 1.4 is commit b853812. It adds ``CTRL[1]``, ``SINGLE_LANE``, as an
ECO on the routed top of release 1.3 (top-34), and signs off the revision
``scu_eco`` beside the bank and the top, which are those of release 1.3. It
was built and judged in a fresh clone with an empty build folder, with the
locked limits beside the clone, in steps run one after the other:
``make signoff RECORD=--record`` at commit d4377e7, a commit of the figures
that the record option wrote (b853812, which changes only
runs/signoff.csv), the sign-off command's release runs of the bank, the top
and the ECO revision at that commit, and ``make handoff``.

The patch
---------

The RTL patch (eco/single_lane_rtl.patch) changes three files: the register
bit with its reset, write and read-back in the core's register file, its
port to the grouper through the top, and the grouper's group mask, which
takes the leader lane alone while the bit is 1. The bench patch adds the
single-lane test, the bit's reset value and read-back to the register test,
and single-lane cases to the latency bench. ``make`` applies both to copies
under the build folder, so the released sources are untouched.

The ECO stage (``make final-scu_eco``) synthesizes the patched RTL, copies
the fan-in cones of the 83 registers that the new bit reaches into the
routed top of the build by name, removes what drives nothing, places and
repairs the new cells with the start cells fixed, routes the touched nets
and runs the flow's last steps as a variant of the top
(:doc:`eco_trial`). Its log in the release run::

    ECO EDITS: 5814 cells added, 6137 removed in 20 rounds, 7667 nets touched
    ECO PLACEMENT: 5814 new cells, largest move from the mean place 111.5 um
    ECO REPAIR: 1367 cells added by repair
    ECO ROUTE REPAIR: 188 cells added by repair
    ECO START CELLS: 0 moved
    ECO DONE: 5814 cells added for the patch, 1555 by repair, 6137 removed, 7667 nets touched, instances 179940 to 181777

The sign-off's frozen check counted the changes against top-34's DEF. It
counts 57 fewer added cells than the stage's log, whose count includes cells
of the cones that repair removed again.

===================== ======= ============================================
figure                value   bound (specification, "Single-lane mode")
===================== ======= ============================================
cells added           7,312   7,655
cells removed         6,137   7,713
cells resized         0
start cells moved     0       0
nets routed again     17,935  recorded
===================== ======= ============================================

The router reroutes neighbouring wires as well, so it rerouted more nets
than the 7,667 that the stage touched.

.. figure:: scu_eco_cells_4.png
   :width: 100%

   Eco-4, the ECO revision of release 1.4, in grey with its 7,312 added
   cells in magenta (``make pictures-routed``).

Most added cells lie in one block in the west half of the spine at about
mid-height. 85 lie outside the spine, most of them in the channel between
the north and south banks, and among them is the new register, beside the
register file's enable flop in the channel's east part. The list of added
cells is taken from the revision's DEF against top-34's and holds the 7,312
that the frozen check counted.

In the release run the ECO took 6.4 minutes: 9 seconds of synthesis of the
patched RTL, 4.5 minutes of the stage and 1.8 of the final steps. The top
took 3.8 minutes from its sources in the same run: 8 seconds of synthesis
and 3.7 minutes of layout to its final outputs. Of the ECO stage, 4.2
minutes went to the detailed routing of the touched nets among the routed
ones, where the top's whole route stage took about a minute. A rebuild of
the top would be quicker here, but it would not keep the start cells in
place.

Build and sign-off
------------------

``make signoff`` took 95 minutes. It built bank-19 and top-34 with the
DEFs of release 1.3 (MD5 25ec1408... and 001c3fc1...) and the ECO revision
eco-4 with the DEF of the working build (MD5 2da52117...). All three passed
their whole sign-off, and the lock check compared the locked limits and RTL::

    SIGNOFF PASS scu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS scu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO revision's frozen check compared it with top-34's DEF, and its goals
held::

    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
        cells_moved pass 0 (at most 0)
        cells_added pass 7312 (at most 7655)
        cells_removed pass 6137 (at most 7713)

Every own check passed on both levels and on the ECO revision, and every
bad case failed as expected. The top's checks on the ECO revision::

    check-scan-scu (ECO): SCAN PASS scu: 40 of 40 chains return their pattern, 11700 bits compared,
        1442 cycles; 40 chains of 65 to 1186 flops, 8052 own flops traced, 0 faults (limit 0)
    check-xprop-scu (ECO): XPROP PASS scu: 0 unknown of 876 samples of 4 outputs over 200 clk_core
        and 19 cfg_clk edges after a 43.75 ns reset (limit 0)
    check-flat-timing (ECO): FLAT TIMING PASS: setup/hold ps func SS 54.42/9.74 shift SS 258.11/9.74
        func FF 238.06/3.04 shift FF 605.07/3.04 (limit 0)
    check-port-clock-scu (ECO): PORT CLOCK scu PASS; SS clk_core 18.2 ps from the mean (bound 46.85 ps),
        skew 35.8 ps, cfg_clk 1.5 ps from the mean (bound 500.00 ps), skew 2.3 ps; FF clk_core 15.3 ps
        from the mean (bound 46.85 ps), skew 28.0 ps, ...
    check-floorplan-scu (ECO): FLOORPLAN PASS

The checks of both levels gave the figures of release 1.3
(:doc:`release_1_3`), and the new floorplan check of the routed top passed
as well. The two bad cases of the commits after the release (a scan pin of
the top on the wrong edge, the ECO's new register bypassed in its chain)
were not in this run. Both fail as expected in the working build.

Before and after
----------------

=============================================== =============== ===============
figure                                          top-34          ECO revision
=============================================== =============== ===============
setup at SS, sign-off                           +48.0 ps        +54.1 ps
hold at FF, sign-off                            +3.0 ps         +3.0 ps
flat timing, setup at SS (functional mode)      +48.4 ps        +54.4 ps
flat timing, hold at FF                         +3.0 ps         +3.0 ps
static drop, VDD and VSS                        1.36%, 1.34%    1.36%, 1.34%
power of the workload                           349.4 mW        349.8 mW
clock arrival at SS, mean of the clock pins       446.9 ps        447.6 ps
=============================================== =============== ===============

The worst setup path is the same at both, from ``u_bank2/vic_req_multi``
into the drain's free-entry count ``u_drain.free_entries[5]``, and the ECO
does not touch it. The grid is untouched, and the ECO adds 1,175 cells net
in the spine, so the drop stays the same to the second decimal. The mean clock
arrival moved by 0.7 ps, with one more flop on the tree and the clock
tree's cells in place.

Release runs
------------

The three release runs passed at commit b853812, the bank's in 18 minutes,
the top's in 22 and the ECO revision's in 21. Each compared the locked limits
and RTL, the top's and the revision's levels checks passed against the
bank's run in the same build folder, the revision's frozen check and goals
passed again, and the record checks compared each level's figures with
runs/signoff.csv::

    SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS scu_eco: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make handoff`` packed the 38 files of release 1.3 and the ECO revision's
ten (database, GDS, LEF, Liberty at three corners, netlist, SPEF and both
modes' SDC, named ``scu_eco.*``) into ``build/handoff`` (1.1 GB), with a
manifest of the SHA-256 and size of each. The ECO revision's checksums::

    dec0138d...6a38ae  161451522  scu_eco/scu_eco.odb
    0f11bb3d...95edd0  144140976  scu_eco/scu_eco.gds
    e6be07ee...56378a  129808398  scu_eco/scu_eco.spef

The top's database has the checksum of release 1.3 (3da2eb1d...); its GDS
and SPEF differ in their bytes, as the files carry their time of writing.

Not done
--------

The sign-off's DRC ran on a sample of windows, and the kit has no LVS deck,
so the metal was traced to the cells' pins and no device was extracted. The
ECO's own checks left out the view against flat timing, the SLVT share, the
read-return stages and the extraction check, which ran on the release top
only. Stage margins and RC correlation belong to a placed and routed build,
not to an ECO.
