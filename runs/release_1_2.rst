Release 1.2
===========

Release 1.2 is commit ee4cd1c. Its RTL, constraints and floorplan are those
of release 1.1. The flow differs in three ways: hold repair puts cells only
on the ends that miss its margin, after setup repair, after the tree and on
global routes (record "Hold repair"); global routes are estimated with a
layer table fitted to the extraction, from which the placement's single
values are derived (record "Layer RC correlation"); and the router's last
markers are mended after detailed routing.

It was built and judged in a fresh clone with an empty build folder, in
steps run one after the other: ``make signoff RECORD=--record`` at commit
2defe58, a commit of the figures that the record option wrote (ee4cd1c,
which changes only runs/signoff.csv), the sign-off command's release run of
the bank and then of the top at that commit, each into its own folder, and
``make handoff``.

Build and sign-off
------------------

``make signoff`` took 46 minutes. It built bank-18 and top-33 with the DEFs
of the scratch builds in which they were first made (MD5 a6f4df69... and
57530742...). Both levels passed their whole sign-off::

    SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone's parent folder had no copy of the locked limits when this run
started, so its lock check had nothing to compare. The release runs below
compared it. The project's own checks all passed but one, and every bad
case failed as expected::

    RC CORRELATION scu FAIL: global routes with the layer table: capacitance -1.03% (limit 8%),
        setup slack -36.4 ps (limit 15 ps) on 18200 nets
    RC CORRELATION scu_bank PASS: global routes with the layer table: capacitance +6.36% (limit 8%),
        setup slack -13.0 ps (limit 15 ps) on 4025 nets
    STAGE MARGINS PASS: scu_bank after placement +106.6 ps, scu_bank after the clock tree +41.0 ps,
        scu after placement +142.3 ps, scu after the clock tree +67.1 ps
    FLAT TIMING PASS: setup/hold ps func SS 83.26/33.72 shift SS 255.12/33.72 func FF 251.70/6.46 shift FF 611.17/6.46 (limit 0)
    PORT CLOCK scu PASS; SS clk_core 11.6 ps from the mean (bound 46.85 ps), skew 22.4 ps, ...
    LATENCY PASS scu: on the routed netlists the last write of a lone half-warp is at edge 5 (k = 1),
        8 (k = 4), 9 (k = 5), 20 (k = 16), due at 4 + k, and every queued write is at its due edge

The miss stands in signoff/pending (rc_correlation_scu) with its fourth
attempt named.

.. list-table::
   :header-rows: 1

   * -
     - release 1.1 (bank-14, top-29)
     - release 1.2 (bank-18, top-33)
   * - top, setup slack after placement, after the tree
     - +134.1 ps, +61.3 ps
     - +142.3 ps, +67.1 ps
   * - bank, setup slack after placement, after the tree
     - +120.1 ps, +48.8 ps
     - +106.6 ps, +41.0 ps
   * - setup slack at SS, sign-off, bank and top
     - +56.1 ps, +86.8 ps
     - +71.0 ps, +92.7 ps
   * - hold slack at FF, sign-off, bank and top
     - +10.2 ps, +10.2 ps
     - +4.3 ps, +7.1 ps
   * - flat timing, setup at SS and hold at FF
     - +75.5 ps, +10.8 ps
     - +83.3 ps, +6.5 ps
   * - cells named by hold repair, bank and top
     - 1,218, 4,226
     - 891, 887
   * - placed cells, bank and top
     - 25,035, 56,546
     - 24,782, 53,699
   * - RC correlation, top, judged estimate
     - single values: -1.21%, -29.5 ps
     - layer table: -1.03%, -36.4 ps
   * - RC correlation, top, single values
     - -1.21%, -29.5 ps
     - -3.23%, -20.9 ps
   * - static drop, top, VDD and VSS
     - 1.36%, 1.34%
     - 1.36%, 1.34%
   * - power of the workload, top with the banks (estimate)
     - 350.5 mW
     - 349.5 mW

Release runs
------------

Both release runs passed at commit ee4cd1c, the bank's in 17 minutes and
the top's in 25. Each compared the locked limits, the top's levels check
passed against the bank's run in the same build folder, and the record
checks compared each level's figures with runs/signoff.csv::

    SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own row in signoff/pending (the RC slack correlation) is not
an item of the command's, so it does not stop its release bars. It stays
open, and the README says so.

Hand-off
--------

``make handoff`` packed the same 38 files as for release 1.1 and a
manifest with the SHA-256 and size of each into ``build/handoff``
(614 MB). The top's
checksums::

    c17d4148...3ac6bc  139028026  scu/scu.gds
    d0e9d155...8db793  157103333  scu/scu.odb
    30983d88...520085  140336481  scu/scu.spef

The pictures in runs/ were drawn from this build (``make pictures`` and the
routed pictures of both levels).

Not done
--------

The design is not signed off, because one of the project's own checks
fails. The sign-off's DRC ran on a sample of windows (36 of 150 in the bank,
186 of 930 at the top), and the kit has no LVS deck, so the metal was traced
to the cells' pins and no device was extracted.
