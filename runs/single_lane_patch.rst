Single-lane patch
=================

Release 1.4 made the single-lane mode by copying the fan-in cones of the 83
registers that the new bit reaches (:doc:`single_lane_eco`). It added 7,312
cells and removed 6,137 for an RTL change of one gate per lane and a
register bit, and the grouper's compares and loop left their signed-off
places. Runs eco-6 to eco-10 redo the ECO on the same start database
(top-34) with the same RTL and bench patches, as a patch at the nets of the
routed top that already carry the change. Eco-10 is the revision of release
1.5. All five were built in the working build folder with 8 threads.

Patch points
------------

``scripts/eco_points.py`` simulates the routed netlist and the patched
netlist over 8,192 vectors, with every register, port and bank pin of one
name given one value in both. In each vector the lanes take one of three
half-lines and a density of remaining lanes, and the register-port address
is mostly a real register. Purely random vectors were tried first. With
points on the 15 group bits and on the remaining-next bits they showed only
the read-back bit differing, but the structured vectors then showed 16
remaining-lane registers, both valid bits and the clock gate still wrong.
Synthesis computes the remaining-next bits apart from the group bits, and
folds some of them into the pop's AND tree, where two lanes share a half-line
only in vectors that random addresses almost never give.

A net of the routed top is therefore a point where it equals lane i's group
bit or its remaining-next bit, in either polarity, on every vector in which
lane i remains, and only the first such net on a path is taken. With the bit
set, ``off = single_lane & head_remaining[i] & ~leader[i]`` clears a group
bit and sets a remaining-next bit. The script found 26 points::

    ECO POINTS: 26 points (15 lanes), 55 cells and the new register, registers checked 82
      point _16853_: lane 11 group bit where the lane remains
      point _21131_: lane 3 remaining-next bit
      point _37432_: lane 2 inverted group bit
      point _20586_: lane 12 inverted remaining-next bit
      ...
      pin u_csr_core.read_data[1]$_DFFE_PP_/D

================================================ ===== =============================
cells of the patch                               count kind
================================================ ===== =============================
gate at a point, bit cleared                     12    AND2x2
gate at a point, bit set                         14    OR2x2
lane term ``~off`` (for the cleared points)      12    OR3x1
lane term ``off`` (for the set points)           11    NOR3xp33
read-back of ``CTRL[1]`` into ``read_data[1]``   5     INV, OR4, NOR3, two OAI22
input of the new register                        1     OAI32
new register (scan flop after ``enable``)        1     SDFHx1
================================================ ===== =============================

Each point keeps its driver, and its gate takes over its loads. The
register-file cells are built from the patched netlist down to nets that the
routed top already has, and a value that the routed top has both from logic
and from a buffer is taken from the buffer. The simulation then checks every
one of the 82 changed registers' inputs and the new register's against the
patched netlist. ``make eco-prove`` proves the edited netlist equal to the
patched RTL before any layout, with the banks as boxes, ``scan_en`` held low
and the scan outputs left out. It took 13 s. Its bad case, the edits with
the first point left out (``make check-cases-eco-proof``), ends
NOT-EQUIVALENT in 3.5 minutes.

Layout
------

The new cells start at the mean place of the pins that they join. A point's
gate takes only the point's net and its loads, so that it sits on the path.
The fill within 3 um across and 1.5 um up and down of each new cell is taken
out, the start cells are locked, and the new cells are legalized into the
free sites. Repair may change only the new cells and the nets that they
drive, and resized one lane term and buffered the new register's output
once. The fill is put back after routing.

The router also reroutes the neighbours of the nets that it routes: in
eco-6 it changed the wiring of 273 nets that the patch had not touched.
From eco-7 on every other routed net is made special during the detailed
route, with its wire's shapes copied as special wiring, and set back with
its own wire after. The first run so stopped with no access point on five
new pins (DRT-0073), because held M2 wires crossed them where the fill had
no pins. The nets whose wires cross a new cell on M1 or its pins on M2 are
therefore routed again as well. The router's own count at the end reads the
held special wiring too and reported 631,587 markers there, so the stage
checks the design again once the held nets have their wires back (0
markers in every run) and fails on any.

Runs
----

======== ================================================ ================ ============
run      change                                           setup at SS      nets routed
======== ================================================ ================ ============
eco-6    OA31 gates at the points, router free            +32.1 ps (flow)  127
eco-7    other wires held, nets over new cells routed     +19.0 ps (flow)  309
eco-8    only nets over new pins on M2 routed             +18.0 ps (flow)  278
eco-9    two-input gates at the points, lane terms apart  +30.3 ps         316
eco-10   buffered copies taken for reused values          +33.6 ps         306
======== ================================================ ================ ============

Figures marked (flow) come from the flow's own extraction, the others from
the sign-off's. Eco-6's sign-off stopped at once, because each patch cell
and its output net had one name, which a Verilog netlist cannot hold. Eco-7
lost 13 ps against eco-6 on the remaining lanes' path into the head gate,
where rerouted neighbours loaded ``head_remaining`` and the OA31 gate took
50 ps. Eco-9 gave each point a two-input gate with the lane's early term
apart (37 ps), and passed its sign-off but for two pins over the slew limit,
a register file write enable that the new register's input loaded once more.
Eco-10 takes that value from the buffer that the routed top already had.

Eco-10 in figures
-----------------

The stage's log::

    ECO EDITS: 56 cells added, 4 removed in 4 rounds, 26 points, 128 nets touched, instances 179940 to 179992
    EQUIVALENCE PASS
    ECO PLACEMENT: 56 new cells, 1672 fill cells taken out, largest move from the mean place 1.1 um
    ECO REPAIR: 1 cells added by repair
    ECO NETS IN THE WAY: 175 nets pass over new cells on M1 or over their pins on M2
    ECO HELD WIRES: 58879 nets
    ECO ROUTE: 0 markers on the routed top with the held wires back
    ECO START CELLS: 0 moved
    ECO DONE: 56 cells added for the patch, 1 by repair, 306 nets routed again, start cells 179936

Its sign-off in the working build passed every item but the record of
figures, which still held eco-4's::

    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
        note: nets_rerouted = 292, with no bound
    FAIL  record       16 of 18 items passed
        fail setup_slack_ns: 0.03363, recorded as 0.054106 (within 0.0187)
        fail wire_length_um: 1.0845e+06, recorded as 1.1331e+06 (within 2.27e+04)

Of the 306 nets that the stage routed again, 292 differ from top-34's DEF,
and no other net does (own comparison of the two DEFs' wiring).

Both ECOs compared
------------------

================================== ======================== ========================
figure                             eco-4 (release 1.4)      eco-10 (release 1.5)
================================== ======================== ========================
cells added (frozen check)         7,312                    57
cells removed                      6,137                    4
start cells resized or moved       0                        0
of the added cells, by repair      1,555                    1
nets touched by the edits          7,667                    128
nets routed again by the stage     not counted              306 (175 over new pins)
nets rerouted (sign-off)           17,935                   292
ECO time in the release run,       6.4 min (synthesis 9 s,  3.2 min (synthesis 6 s,
patched sources to final outputs   stage 4.5, final 1.8)    points 4 s, edits 2 s,
                                                            proof 12 s, layout 1.8
                                                            min, final 1.0)
top from its sources, same run     3.8 min                  2.3 min
setup at SS, sign-off              +54.1 ps                 +33.6 ps
hold at FF, sign-off               +3.0 ps                  +3.0 ps
flat timing, setup SS / hold FF    +54.4 / +3.0 ps          +33.6 / +3.05 ps
static drop, VDD and VSS           1.36%, 1.34%             1.36%, 1.34%
power of the workload              349.8 mW                 349.4 mW
wire length                        1.133 m                  1.084 m
================================== ======================== ========================

The patch costs setup where it is: eco-10's worst path runs from
``head_remaining[1]`` through the pop's tree and a lane's AND2 into the head
entry's clock gate, at +33.6 ps, where top-34 has +79.8 ps into that gate.
Eco-4 had rebuilt and re-repaired that logic from a spread placement, so its
worst path was the top's own (the drain's free-entry count, +48.0 ps in
eco-10 as in top-34). Of eco-10's layout in the release run, the detailed
route took 99 s, of which 79 s went to the router's closing check over the
held wires.

.. figure:: scu_eco_cells_10.png
   :width: 100%

   Eco-10, the ECO revision of release 1.5, in grey with its 57 added cells
   in magenta, each grown to five pixels (``make pictures-routed``).

The grouper's cells sit in one cluster in the spine at about mid-height,
beside the group bits and remaining-lane flops that they join. The new
register, its input gate and the read-back cells sit in the channel's east
part beside the register file.

The smaller patch of the trial
------------------------------

The 1,455-cell patch of :doc:`eco_trial` (eco-5) was rebuilt to global
routing in a scratch folder from its scratch scripts, and gave the record's
overflow of 5,451 exactly (with an empty don't-use list, as the trial had).
Its points were on the group bits alone, so the patched cones of three
registers had to be copied, and the released cones stayed: only 104 cells
drove nothing after the edits.

=============================================== ======================= ==================
figure                                          1,455-cell trial        eco-6
=============================================== ======================= ==================
added cells' move from the mean place, median,  7.6 / 21.7 / 53.6 um    0.3 / 0.8 / 11.2 um
90th percentile, largest
added cells inside the spine's middle third     1,446 of 1,455          38 of 46
nets joining an added cell, at global routing   4,255, 53.0 mm          119, 1.25 mm
the same, over 50 um                            234                     2
global-route overflow                           5,451 tracks, 99% in    28 tracks over in
                                                the spine's middle      the congestion
                                                                        report
=============================================== ======================= ==================

The trial's cells fell where the released cones still sit with their wires,
in the west half of the spine's middle (x 101 to 146 um, y 114 to 183 um),
and about 1,870 routed nets that they reuse, with their other pins in the
old cones, stretched from 10.8 mm to 43.9 mm of wire at placement. About
53 mm of new wire thus went into the area that still carried the old cones'
64 mm, which is where the overflow lay. Eco-10 copies no cone, and its new
nets are short because each gate sits between a point's driver and loads.
The trial's column was measured on its rebuild and eco-6's on its
database, which has eco-10's points with one gate a point. Eco-10's
incremental global route ends with 25 gcell edges over the router's adjusted
capacity by 25 tracks, all with free tracks, and no overflow is left.

On the top of release 2.0
-------------------------

``make signoff`` builds the single-lane revision from the top that it
builds, so release 2.0 makes it again on top-40, whose synthesis read
bank-23's views and differs from top-34's. Eco-11 found its points anew::

    ECO POINTS: 30 points (15 lanes), 63 cells and the new register, registers checked 82
    ECO EDITS: 64 cells added, 6 removed in 6 rounds, 30 points, 149 nets touched, instances 188498 to 188556
    ECO REPAIR: 4 cells added by repair
    ECO NETS IN THE WAY: 159 nets pass over new cells on M1 or over their pins on M2
    ECO DONE: 64 cells added for the patch, 4 by repair, 314 nets routed again, start cells 188492

The top's spares drive nothing by design, so the edits' sweep of dead cells
now passes over don't-touch cells, which it had tried to remove. The
bounds were derived again as the specification does (cells added at most
128, twice the 63 gates and the register, and cells removed at most 6, the
cells of ``read_data[1]``'s old input in top-40), and the frozen list is
that of this build. Repair put a buffer on the new register's output, so
the scan check's bad case now follows that output through buffers.

============================== ============== ==============
figure                         eco-10         eco-11
============================== ============== ==============
start top                      top-34         top-40
points, lanes                  26, 15         30, 15
cells added (sign-off)         57             68
cells removed                  4              6
nets routed again (sign-off)   292            307
setup at SS, sign-off          +33.6 ps       +23.9 ps
hold at FF, sign-off           +3.0 ps        +3.6 ps
============================== ============== ==============

Eco-11's sign-off in the working build passed every item but the record,
whose figures are release 1.5's, and its nine own checks pass. Its worst
path again runs from a remaining-lane flop into the head entry's clock
gate.

Not checked or left open
------------------------

- The 175 nets routed again over new pins are more than the 128 nets that
  the edits touched. A narrower rule (pin shapes on M1 as well) was not
  tried.
- The patch points rest on the 8,192 structured vectors. The proof before
  layout and the sign-off's equivalence check are what make them sound, and
  both passed.
- The router's closing count over held wires is not read. The stage's own
  check on the restored design and the sign-off's DRC stand for it.
