Release 1.1
===========

Release 1.1 is commit 1a14289. Its design differs from release 1.0's only in
the top's floorplan, where a soft placement blockage keeps the channel
between the west banks free of logic, and the top's global route now ends
without overflow (record "Top global route"). The RTL, the constraints and
the bank are those of release 1.0.

It was built and judged in a fresh clone with an empty build folder, in
steps run one after the other: ``make signoff RECORD=--record`` at commit
5afda7c, a commit of the figures that the record option wrote
(1a14289, which changes only runs/signoff.csv), the sign-off command's
release run of the bank and then of the top at that commit, each into its
own folder, and ``make handoff``.

Build and sign-off
------------------

``make signoff`` took 50 minutes. It built bank-14 again byte for byte
(DEF MD5 a6a47d43...) and top-29 with the DEF of the scratch build in which
top-29 was first made (f4e3622c...). Both levels passed their whole
sign-off::

    SIGNOFF PASS scu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record option rewrote the top's figures in runs/signoff.csv and left the
bank's as they were. The project's own checks all passed but one, and every
bad case failed as expected, so the target ended with exit status 2::

    RC CORRELATION scu FAIL: capacitance -1.21% (limit 8%), setup slack -29.5 ps (limit 15 ps) on 18051 nets
    STAGE MARGINS PASS: scu_bank after placement +120.1 ps, scu_bank after the clock tree +48.8 ps,
        scu after placement +134.1 ps, scu after the clock tree +61.3 ps
    FLAT TIMING PASS: setup/hold ps func SS 75.50/34.95 shift SS 270.99/34.95 func FF 232.80/10.80 shift FF 616.89/10.80 (limit 0)
    PORT CLOCK scu PASS; SS clk_core 18.0 ps from the mean (bound 46.85 ps), skew 31.1 ps, ...
    LATENCY PASS scu: on the routed netlists the last write of a lone half-warp is at edge 5 (k = 1),
        8 (k = 4), 9 (k = 5), 20 (k = 16), due at 4 + k, and every queued write is at its due edge

The miss stands in signoff/pending (rc_correlation_scu). It is not a
sign-off check, and three estimates have missed it (record "Layer RC
correlation").

.. list-table::
   :header-rows: 1

   * - top
     - release 1.0 (top-21)
     - release 1.1 (top-29)
   * - overflow at the end of global routing
     - 1 track
     - 0
   * - setup slack after placement, after the tree
     - +140.0 ps, +65.6 ps
     - +134.1 ps, +61.3 ps
   * - setup slack at SS, sign-off
     - +60.0 ps
     - +86.8 ps
   * - hold slack at FF, sign-off
     - +9.2 ps
     - +10.2 ps
   * - RC correlation, worst setup slack
     - -21.6 ps
     - -29.5 ps
   * - static drop, VDD and VSS
     - 1.36%, 1.34%
     - 1.36%, 1.34%
   * - power of the workload (estimate)
     - 350.8 mW
     - 350.5 mW

Release runs
------------

Both release runs passed at commit 1a14289, the bank's in 19 minutes and
the top's in 22. The top's levels check passed against the bank's run in
the same build folder, and the record checks compared each level's figures
with runs/signoff.csv::

    SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own row in signoff/pending (the RC slack correlation) is not
an item of the command's, so it does not stop its release bars. It stays
open, and the README says so.

Hand-off
--------

``make handoff`` packed the same 38 files as for release 1.0 and a manifest
with the SHA-256 and size of each into ``build/handoff`` (627 MB). The
top's checksums::

    6402e968...dbd3a0  142160264  scu/scu.gds
    b661e5dd...0241b8  160118723  scu/scu.odb
    d49c5ef2...d1823d  142801083  scu/scu.spef

The top's pictures in runs/ were drawn from top-29 in the scratch build
folder, whose DEF is the same as this build's, and the bank's are those of
release 1.0.

Not done
--------

The design is not signed off, because one of the project's own checks
fails. The sign-off's DRC ran on a sample of windows (36 of 150 in the bank,
186 of 930 at the top), and the kit has no LVS deck, so the metal was traced
to the cells' pins and no device was extracted.
