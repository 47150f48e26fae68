Release 1.5
===========

Release 1.5 is commit 4fc76aa. It makes the single-lane mode's ECO again,
as a patch of 57 cells at the routed top's own nets (:doc:`single_lane_patch`),
on the same start database (top-34) with the same RTL and bench patches as
release 1.4. The bank and the top are those of release 1.3. It also adds
the routed top's remaining own checks to the ECO revision's, makes the top
wait for the bank's final views, and commits the pictures at about 1,500
pixels. It was built and judged in a fresh clone with an empty build folder,
with the locked limits beside the clone, in steps run one after the other:
``make signoff RECORD=--record`` at commit a6e3f7d, a commit of the figures
that the record option wrote (4fc76aa, which changes only the ECO
revision's rows of runs/signoff.csv), the sign-off command's release runs of
the bank, the top and the ECO revision at that commit, and ``make handoff``.

Build and sign-off
------------------

``make signoff`` took 65 minutes. It built bank-19 and top-34 with the
DEFs of release 1.3 (MD5 25ec1408... and 001c3fc1...) and the ECO revision
eco-10 with the DEF of the working build (MD5 1d6de76a...). The build of
all three took 6.6 minutes:

================================================ ==========
step                                             time
================================================ ==========
bank, synthesis to final outputs                 1.1 min
bank views                                       2 s
top, synthesis to final outputs                  2.3 min
ECO, patched synthesis                           6 s
ECO, patch points                                4 s
ECO, edits                                       2 s
ECO, proof of the edited netlist                 12 s
ECO, layout                                      1.8 min
ECO, final steps, extraction and timing          1.0 min
================================================ ==========

All three passed their whole sign-off, and the lock check compared the
locked limits and RTL::

    SIGNOFF PASS scu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS scu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO revision's frozen check compared it with top-34's DEF, and its goals
held::

    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
        cells_moved pass 0 (at most 0)
        cells_added pass 57 (at most 112)
        cells_removed pass 4 (at most 4)
        note: nets_rerouted = 292, with no bound

Every own check passed on both levels and on the ECO revision, and every
bad case failed as expected, the new one of the ECO's proof too::

    pass eco_point_dropped: equivalence of scu: Verdict: NOT-EQUIVALENT (exit 1)

The top's checks on the ECO revision, nine where release 1.4 had five::

    check-scan-scu-eco: SCAN PASS scu: 40 of 40 chains return their pattern, 11700 bits compared, ...
    check-xprop-scu-eco: XPROP PASS scu: 0 unknown of 876 samples of 4 outputs ...
    check-extraction-scu-eco: EXTRACTION scu PASS: capacitance +0.00% (limit 1%), worst setup slack
        +0.0 ps (limit 2 ps) against the sign-off's extraction
    check-flat-timing-eco: FLAT TIMING PASS: setup/hold ps func SS 33.60/10.26 shift SS 225.33/10.26
        func FF 231.15/3.05 shift FF 594.68/3.05 (limit 0)
    check-port-clock-scu-eco: PORT CLOCK scu PASS; SS clk_core 18.8 ps from the mean (bound 46.85 ps), ...
    check-slvt-scu-eco: SLVT PASS scu: 3.31% of 53088 standard cells are SLVT (1759), ...
    check-passthrough-scu-eco: PASSTHROUGH PASS scu: each of 544 bits passes exactly 2 clk_core flops ...
    check-floorplan-scu-eco: FLOORPLAN PASS
    check-view-boundary-eco: VIEW BOUNDARY PASS: scu_bank SS +0.1 ps, scu SS +0.2 ps, scu_bank FF +4.4 ps,
        scu FF +4.0 ps (most optimistic pin, bar 5 ps)

The checks of both levels gave the figures of release 1.3
(:doc:`release_1_3`).

Release 1.4 against release 1.5
-------------------------------

The bank and the top are unchanged, with the same DEFs and the same
sign-off figures. The ECO revision:

=============================================== =============== ===============
figure                                          eco-4 (1.4)     eco-10 (1.5)
=============================================== =============== ===============
cells added, removed (frozen check)             7,312, 6,137    57, 4
nets rerouted (frozen check)                    17,935          292
ECO time, patched sources to final outputs      6.4 min         3.2 min
setup at SS, sign-off                           +54.1 ps        +33.6 ps
hold at FF, sign-off                            +3.0 ps         +3.0 ps
flat timing, setup at SS (functional mode)      +54.4 ps        +33.6 ps
flat timing, hold at FF                         +3.0 ps         +3.05 ps
static drop, VDD and VSS                        1.36%, 1.34%    1.36%, 1.34%
power of the workload                           349.8 mW        349.4 mW
own checks run on the revision                  5               9
``make signoff``                                95 min          65 min
=============================================== =============== ===============

The setup margin fell because the patch sits in the grouper's pop path into
the head entry's clock gate (:doc:`single_lane_patch`), which eco-4 had
rebuilt from a spread placement and repaired again.

Release runs
------------

The three release runs passed at commit 4fc76aa, the bank's in 15 minutes,
the top's in 19 and the ECO revision's in 18. Each compared the locked
limits and RTL, the top's and the revision's levels checks passed against
the bank's run in the same build folder, the revision's frozen check and
goals passed again, and the record checks compared each level's figures
with runs/signoff.csv::

    SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS scu_eco: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make handoff`` packed the 38 files of the bank and the top and the ECO
revision's ten (database, GDS, LEF, Liberty at three corners, netlist, SPEF
and both modes' SDC, named ``scu_eco.*``) into ``build/handoff`` (1.0 GB),
with a manifest of the SHA-256 and size of each. It took 21 s. The ECO
revision's checksums::

    206b7482...fbc8a8  156089861  scu_eco/scu_eco.odb
    f19e8545...e1126f  136546876  scu_eco/scu_eco.gds
    b88ad7a0...c77b82  117293495  scu_eco/scu_eco.spef

The top's database has the checksum of release 1.3 (3da2eb1d...).

Not done
--------

The sign-off's DRC ran on a sample of windows, and the kit has no LVS deck,
so the metal was traced to the cells' pins and no device was extracted.
Stage margins and RC correlation belong to a placed and routed build, not
to an ECO.
