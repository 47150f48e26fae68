Release 1.0
===========

Release 1.0 is commit 1578d3d. It was built and judged in a fresh clone
with an empty build folder, in four steps run one after the other:
``make signoff RECORD=--record``, the sign-off command's release run of the
bank and then of the top (``signoff run signoff/NAME.toml --release``, each
into its own folder), and ``make handoff``. Later commits change only
documents, run records, pictures and the wording of signoff/pending.

Build and sign-off
------------------

``make signoff`` took 46 minutes. It built both levels from the sources and
gave layouts byte for byte equal to bank-14 and top-21 of the working build
(DEF MD5 sums a6a47d43... for the bank and 749442e1... for the top), so the
figures of those runs in the records stand for the release. Both levels
passed their whole sign-off::

    SIGNOFF PASS scu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record option wrote the same figures that runs/signoff.csv already
held, so the file did not change. The project's own checks all passed but
one, and every bad case failed as expected, so the target ended with exit
status 2::

    RC CORRELATION scu FAIL: capacitance -0.76% (limit 8%), setup slack -21.6 ps (limit 15 ps) on 18253 nets
    STAGE MARGINS PASS: scu_bank after placement +120.1 ps, scu_bank after the clock tree +48.8 ps,
        scu after placement +140.0 ps, scu after the clock tree +65.6 ps
    FLAT TIMING PASS: setup/hold ps func SS 54.69/13.74 shift SS 290.13/13.74 func FF 249.88/8.65 shift FF 629.36/8.65 (limit 0)
    PORT CLOCK scu PASS; SS clk_core 29.7 ps from the mean (bound 46.85 ps), skew 52.7 ps, ...
    LATENCY PASS scu: on the routed netlists the last write of a lone half-warp is at edge 5 (k = 1),
        8 (k = 4), 9 (k = 5), 20 (k = 16), due at 4 + k, and every queued write is at its due edge

The miss stands in signoff/pending (rc_correlation_scu), with the one track
of global overflow that the top's route leaves (global_route_overflow_scu).
Neither is a sign-off check, and both have had three or more attempts
(records "Layer RC correlation" and "Top global route").

Release runs
------------

The release bars judge the same layouts again and fail on any open item of
the sign-off command's own.

Both release runs passed, the bank's in 20 minutes and the top's in 23. The
top's levels check passed against the bank's run in the same build folder,
and the record checks compared each level's figures with runs/signoff.csv::

    SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own rows in signoff/pending (the RC slack correlation and the
global overflow) are not items of the command's, so they do not stop its
release bars. They stay open, and the README says so.

Hand-off
--------

``make handoff`` packed 38 files and a manifest with the SHA-256 and size
of each into ``build/handoff`` (638 MB), for each level: the database, GDS,
LEF, Liberty at the slow, typical and fast corners (each written in a
session of its own, from the level's SDC without ``set_driving_cell``),
the routed netlist, SPEF, the SDC of both modes, and the technology set-up
with its cell lists (removed cells, clock-tree cells and buffers, fill, tie
and tap cells) and the list of kit files it was generated from. The top's
GDS holds the four banks. Its checksums::

    6ae5ff25...c7ca35  145983228  scu/scu.gds
    ecbd58e1...ee9814  163524821  scu/scu.odb
    bbda4f07...722327  147133063  scu/scu.spef

The pictures in runs/ were drawn from this build (``make pictures`` and the
routed pictures of both levels).

Not done
--------

The design is not signed off, because one of the project's own checks
fails. The sign-off's DRC ran on a sample of windows (36 of 150 in the bank,
186 of 930 at the top), and the kit has no LVS deck, so the metal was traced
to the cells' pins and no device was extracted.
