Release 2.0 candidate run
=========================

Release 2.0 adds spare cells to both levels, the metal-only revision
``scu_meco`` (``CTRL[2]``, ``COUNT_HOLD``) on the top's spares, and the
single-lane revision made again on the new top (records "Spare cells",
"Count-hold ECO" and "Single-lane patch"). Before a release commit, ``make
signoff RECORD=--record`` was run in a fresh clone of commit c69e321 with an
empty build folder and the locked limits beside it, 8 threads, and then
``make handoff`` in the same clone.

Build and sign-off
------------------

The run took 91 minutes, of which about 19 built the bank, its views, the
top and both revisions. The four DEFs equal those of the working build:

========= ========== =========
level     run        DEF MD5
========= ========== =========
scu_bank  bank-23    112db815
scu       top-40     f87c2568
scu_eco   eco-11     69c79ad5
scu_meco  meco-10    a46b80e7
========= ========== =========

All four levels passed their whole sign-off::

    SIGNOFF PASS scu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS scu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS scu_meco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record option wrote the runs' figures into runs/signoff.csv, which
commit a9a22a6 holds, with the first rows of ``scu_meco``. The metal-only
revision's frozen check passed on all 11 items, ``base_layers`` and the
frozen layers M7 to M9 and V6 to V8 among them, and its goals on 0 cells
added, removed and moved, with 79 nets routed again.

Every own check passed but one, on both levels and on both revisions (ten
on the metal-only revision with the spare check), and every bad case
failed as expected::

    RC CORRELATION scu FAIL: route stage's estimate: capacitance +2.10% (limit 8%), setup slack -36.1 ps (limit 15 ps) on 20168 nets
    SPARES PASS scu: 60 clusters, 1.14% of the cell area, every register within 24.2 um, 36 used
    pass meco_gate_dropped: equivalence of scu: Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    LAYOUT CASES PASS: 11 cases

So ``make signoff`` ended with a failure, and the run is not a release run.
The RC miss is analysed in the record "Spare cells" and listed in
signoff/pending. The single-lane proof's bad case now also ends
INCONCLUSIVE where it ended NOT-EQUIVALENT on top-34; both are failures of
the proof.

``make handoff`` took 31 s and wrote 58 files with the manifest (1.5 GB),
now with ``scu_meco/`` beside ``scu_eco/``.

Against release 1.5
-------------------

============================= ============ ============ ============ ============
figure                        release 1.5  this run     release 1.5  this run
                              bank-19      bank-23      top-34       top-40
============================= ============ ============ ============ ============
setup at SS, sign-off         +48.8 ps     +49.7 ps     +48.0 ps     +71.4 ps
hold at FF, sign-off          +6.0 ps      +6.3 ps      +3.0 ps      +4.7 ps
power                         62.5 mW      62.6 mW      349.4 mW     350.7 mW
RC slack, route stage         -8.8 ps      -14.0 ps     -7.5 ps      -36.1 ps
============================= ============ ============ ============ ============

The single-lane revision has +23.9 ps of setup where eco-10 had +33.6 ps,
and the metal-only revision +17.1 ps.

Not done
--------

- No release commit was made, and the sign-off command's release runs were
  not run, since the top misses a target.
- The hand-off was not compared file by file with release 1.5's.
