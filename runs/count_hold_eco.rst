Count-hold ECO
==============

``CTRL[2]``, ``COUNT_HOLD``, holds the seven counters (specification,
"Count hold"). It is made on the routed top of release 2.0 with the top's
spare cells alone: no cell is added, removed, moved or resized, the fill
stays, and only connections and wires change. The revision is
``scu_meco``. Runs meco-1 to meco-3 were made on top-39, the first top with
spares, and meco-4 to meco-10 on top-40, the top of release 2.0 (record
"Spare cells"). Meco-10 is the revision. All were built in the working build folder with 8 threads.

Plan
----

``scripts/meco_plan.py`` reads the routed top's netlist and DEF. It finds
the nets that the change joins by simulating the routed netlist (the same
8,192 structured vectors as the single-lane points), not by cell and pin
names, since synthesis and repair give the register file a different
structure in each top:

- the write select of ``CTRL`` with the reset folded in, its inverse and
  the not-in-reset term, from the next state of the ``enable`` register
  with that register held at 0 and at 1 and its data bit at 0,
- the pin of ``read_data[2]``'s input cell that carries the selected bit,
  and a net that decodes the ``CTRL`` address,
- the output of each of the 13 event registers (four single events and
  three bits of each bank sum).

Each piece then takes the spares of the nearest cluster that has them. The
scan flops have only ``QN``, so every event gate forms ``QN | hold``, which
OR2 builds in one cell and NOR2, OAI22, NAND2 or AOI22 with an inverter. The
new register is a spare scan flop whose input is ``select ? (running &
data[2]) : hold`` (AOI22 and AND2), and the read-back ANDs the inverted
selected bit with ``~ctrl | ~hold`` (OR2 and AND2). ``flow/eco/metal_edit.tcl``
applies the edits to a copy of the routed top, and ``make meco-prove``
proves the edited netlist equal to the patched RTL (banks as boxes,
``scan_en`` held low), in about 20 s::

    MECO PLAN: 36 spares from 5 clusters, 2 and2, 4 aoi22, 8 buf, 1 flop, 10 inv, 3 nand2, 2 nor2, 1 oai22, 5 or2
    MECO EDITS: 36 spares used, 60 nets touched, cells 188498 before and after
    EQUIVALENCE PASS

The proof's bad case (``tests/cases/meco_gate_dropped.sed``) leaves the
loads of the ``STALLS`` event on the ungated output and must fail the
proof. It does, though not as NOT-EQUIVALENT: the checker finds no
relation between the registers and ends INCONCLUSIVE, which fails the
proof as well::

    pass meco_gate_dropped: equivalence of scu: Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Routing
-------

``flow/eco/metal.tcl`` routes the 60 touched nets again, and the 20 held
nets whose wires cover a used spare's pins on M1 or M2 (design review E12),
with every other wire held as special wiring, as in the single-lane ECO.
The router's check on the restored design gives no marker::

    MECO NETS IN THE WAY: 20 held nets cover a used spare's pins on M1 or M2
    MECO ROUTE: 0 markers on the routed top with the held wires back
    MECO DONE: 36 spares used, 80 nets routed again (20 of them in the way), cells 188498 unchanged

Meco-7 routed on M2 to M4 alone. The nets that it routes again had run on
M5 and M6 as well, and destroying their old wires removed 8 V4, 4 V5, 10 M5
and 2 M6 shapes, so M5 and M6 changed although nothing was routed there.
From meco-8 on the ECO routes on M2 to M6, chosen before the route, and
M7 to M9 with V6 to V8 are the frozen ``layers``. ``make meco-layers``
counts the shapes that meco-10 changed:

===== ======== ====== ========
layer shapes   added  removed
===== ======== ====== ========
V1    177,460  170    133
M1    3,817    0      0
V2    255,016  255    177
M2    232,411  279    246
V3    135,163  170    69
M3    223,605  279    179
V4    97,027   95     10
M4    115,298  156    48
V5    57,055   22     4
M5    123,566  81     11
M6    53,097   12     2
V6    39,445   0      0
M7    18,211   0      0
V7    4,777    0      0
M8    114      0      0
V8    5,441    0      0
M9    97       0      0
===== ======== ====== ========

In all, 1,519 shapes were added and 879 removed.

Timing of the new paths
-----------------------

The hold bit starts late: the spare flop is clocked at the leaf of its
cluster, its ``SDFHx1`` output is slow under load, and the bit must reach
gates spread over some 60 um. The counters' adders then follow each gate.

======= ====== ==================================================== ===========
run     top    plan                                                 setup at SS
======= ====== ==================================================== ===========
meco-1  top-39 hold bit from the flop's output and one inverter,    -114.5 ps
               gates in name order
meco-2  top-39 hold bit buffered both ways (the two buffers of the  -28.0 ps
               register's cluster)
meco-3  top-39 the events with the least setup slack in the routed  +37.5 ps
               top take the nearest spares
meco-4  top-40 as meco-3, where ``stall_q`` has only 125.6 ps in    -26.0 ps
               top-40
meco-5  top-40 events under 200 ps take the positive bit before its -15.4 ps
               buffer
meco-6  top-40 the same under 250 ps, which loads the inverter with -14.0 ps
               ten gates
meco-7  top-40 as meco-5, and the other events take the buffered    +12.1 ps
               inverse through NAND2 or AOI22 first
meco-8  top-40 as meco-7, routed on M2 to M6; an AOI22 at 54 um     +14.1 ps
               broke the 320 ps slew limit
meco-9  top-40 NAND2 and AOI22 gates drive through a buffer; the    +17.3 ps
               register's select taken from a weak cell broke the
               slew limit
meco-10 top-40 values taken from a buffered copy where the top has  +17.0 ps
               one
======= ====== ==================================================== ===========

The figures are the flow's final timing on the revision's extraction. In
meco-1 the flop's ``QN`` drove 8 pins over 81 um with a 253 ps slew, and
the ``STALLS`` path arrived 114.5 ps late. The least-slack order and the
two tiers of the hold bit, direct for the tight events and buffered for the
others, are in ``scripts/meco_plan.py``. The worst paths of meco-10 run
from the hold flop into the counters, so the revision meets setup with less
margin than the top (+71.1 ps in top-40):

========= ============= ========= =============
counter   worst slack   counter   worst slack
========= ============= ========= =============
STALLS    +17.0 ps      FLITS     +57.8 ps
HITS      +18.4 ps      GROUPS    +78.1 ps
MISSES    +40.1 ps      EVICTIONS +144.3 ps
HALFWARPS +53.7 ps
========= ============= ========= =============

Spares used
-----------

============== ====================== ========= ==========================
spare          cells                  distance  joins
============== ====================== ========= ==========================
spare_35_flop  SDFHx1                 10.7 um   ``count_hold`` register
spare_35_aoi22 AOI22xp5               9.6 um    register input
spare_35_and2  AND2x2                 8.8 um    register input (reset)
spare_35_inv_0 INVx2                  8.8 um    positive hold bit
spare_35_buf_0 BUFx4                  10.9 um   buffered positive hold bit
spare_35_buf_1 BUFx4                  10.5 um   buffered inverted hold bit
spare_36_or2   OR2x2                  7.8 um    read-back of ``CTRL[2]``
spare_36_and2  AND2x2                 7.9 um    read-back of ``CTRL[2]``
spare_35_or2   OR2x2                  9.2 um    ``stall_q``
spare_35_nor2  NOR2xp33, INVx2        11.8 um   ``hit_sum_q[0]``
spare_34_or2   OR2x2                  14.9 um   ``accept_q``
spare_34_nor2  NOR2xp33, INVx2        10.5 um   ``miss_sum_q[0]``
spare_34_oai22 OAI22xp5, INVx2        14.0 um   ``hit_sum_q[1]``
spare_36_nand2 INVx2, NAND2xp5, BUFx4 27.9 um   ``miss_sum_q[1]``
spare_36_aoi22 AOI22xp5, INVx2, BUFx4 30.1 um   ``hit_sum_q[2]``
spare_33_nand2 INVx2, NAND2xp5, BUFx4 28.8 um   ``miss_sum_q[2]``
spare_33_aoi22 AOI22xp5, INVx2, BUFx4 33.5 um   ``launch_q``
spare_33_or2   OR2x2                  33.9 um   ``flit_q``
spare_32_nand2 INVx2, NAND2xp5, BUFx4 54.0 um   ``evict_sum_q[0]``
spare_32_aoi22 AOI22xp5, INVx2, BUFx4 56.5 um   ``evict_sum_q[1]``
spare_32_or2   OR2x2                  53.4 um   ``evict_sum_q[2]``
============== ====================== ========= ==========================

A gate of several cells is named by its main cell, and its inverter and
buffer sit in the same cluster. The distance is from the spare to the cell that it joins (the
``enable`` register, ``read_data[2]``'s input cell or the event register),
both by their lower left corners. The 36 spares came from the five
clusters of the east channel, where the register file sits. What is left
of the pool near the counters:

========= ========== ===== ============================================
cluster   distance   used  left
========= ========== ===== ============================================
35        9.0 um     9     NAND2, OAI22, XOR2
34        11.0 um    5     AND2, AOI22, two BUF, flop, NAND2, XOR2
36        29.3 um    8     flop, NOR2, OAI22, XOR2
33        31.6 um    7     AND2, flop, NOR2, OAI22, XOR2
32        54.3 um    7     AND2, flop, NOR2, OAI22, XOR2
31        74.1 um    0     all 12
========= ========== ===== ============================================

The distance is from the ``enable`` register to the cluster's tie cell. No
inverter and no OR2 is left within 74 um, so a second register bit with
its read-back could not be built there (design review E15). The mix and
the grid were fixed before this change was mapped and stay as they are.

.. figure:: scu_meco_spares_10.png
   :width: 100%

   Meco-10. The 36 used spares (magenta) sit in the five clusters of the
   east channel, where the register file is, and the 744 unused ones
   (cyan) stand on the 21 um grid over the spine.

What was not done
-----------------

- No repair ran. The buffers that the ECO needed (two on the hold bit and
  one after each NAND2 or AOI22 gate) are in the plan, from the pool.
- Each piece takes the nearest cluster, one event after another. No
  search over assignments was tried.
- The timing figures above are the flow's. The sign-off's figures of
  meco-10 are in the runs table.
