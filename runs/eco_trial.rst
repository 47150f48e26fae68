Single-lane ECO trial
=====================

The first runs of the ECO stage (``make eco-layout``) on the routed top of
release 1.3 (top-34). The stage is not yet part of ``make signoff``, and the
ECO revision is not signed off.

The patched RTL synthesizes to 33,343 cells (``make eco-synth``). The new bit
reaches 83 registers, whose fan-in cones hold 5,813 cells
(``make eco-cones``, specification "Single-lane mode").
``scripts/eco_patch.py`` writes the cones as edits by name: their cells with
every pin's net, a new net for each net driven inside a cone, and the
register, port or block pin by which the database finds each other net.
``flow/eco/eco.tcl`` then, on a copy of the routed top:

- adds the new register as a scan flop after ``u_csr_core.enable`` in its
  chain, on the same clock and scan enable,
- adds the 5,813 cone cells and moves the data and enable pins of the 82
  changed registers onto the new cones,
- removes every cell left driving nothing, round by round (6,137 cells in
  20 rounds, with their nets),
- spreads the new cells among the locked start cells and legalizes them,
- routes the 7,667 touched nets again and places fill.

Every start cell that is kept stays where it was. The result depends only on
the placement density of the new cells:

============ ================================ ===================
density      global routes after the edits    router markers left
============ ================================ ===================
0.8          4,754 tracks of overflow         21,783
0.5          not read                         8,175
0.3          not read                         158
0.2          not read                         0
============ ================================ ===================

At 0.8 the new cells filled the free rows of the spine's middle, where the
grouper's old cells had stood, and the routes asked for up to 171% of the
tracks near (109.4, 156.2) um. At 0.2 the router ends without a marker, and
the stage gives the same DEF with 4 and 8 threads (MD5 1a97a071...).

Timed on its own extraction with the top's constraints, that layout misses
setup by 977.4 ps at SS (total -47,062.7 ps on 81 endpoints), and at FF by
11.9 ps. The worst path runs from the head entry's address
(``u_intake.head_addr[362]``) into the group register's byte enables
(``u_grouper.group_be[39]``), through the new compare cones spread over the
spine with no repair. Hold at FF is +3.2 ps.

Two repair rounds were tried in a scratch copy of the stage, after the new
cells were legalized and before routing, on the placement estimate with
every start cell marked don't-touch. Repair of slew and capacitance (388
buffers, 197 cells resized) and setup repair kept to the failing paths'
cells took the worst slack from -897.2 ps to -423.5 ps. The layout tool's
setup repair over all cells reached +44.4 ps, but it resized 17,344 cells,
far more than the 6,200 new ones, so start cells as well, and was not kept.
The cones are spread thin at 0.2, so their wires are long.

Placement from the pins and repair on new cells
-----------------------------------------------

The stage now starts each new cell at the mean place of the pins that it
joins (twenty rounds, since new cells also feed each other), and lets the
placer spread them from there at 0.2 among the locked start cells. Setup is
repaired on the placement estimate with every start cell marked
don't-touch: repair of slew and capacitance, then setup repair with a 30 ps
margin. Setup is repaired once more on the global routes, since the
placement estimate misses the long wires of the spread cones. Cells that the
repairs add are renamed ``eco_*``, because the repair's counter had given
one of them the name of a removed start cell, which the frozen check then
read as a start cell that had moved.

============================== ========== ========== ========= ==========
stage (density 0.2)            placement  global     extracted router
                               estimate   routes     (SS)      markers
============================== ========== ========== ========= ==========
no repair                      -891.5     not read   -977.4    0
repair on placement only       +56.1      not read   -9.2      0
repair on placement and routes +56.1      -32.1,     +45.4     0
                                          +48.3
the same, don't-use cells out  +52.9      -25.8,     +54.2     0
                                          +44.8
============================== ========== ========== ========= ==========

Slack in ps at SS, from the stage's log (before and after the repair on
routes) and the flow's extraction of the final layout. The builds ran with
8 threads, but the log figures of the third row come from a scratch run of
the same stage with 5 threads. With repair on the placement only, the one failing endpoint
was the skid buffer's second clock gate (``u_intake.u_second_gate``), fed
from ``u_intake.head_addr[125]`` through a slew buffer whose wire took
92.1 ps to a load 277 ps slow. At density 0 (each cell at its mean place,
legalized) global routing stopped on congestion, and at 0.3 the router
still had markers after its last pass, so 0.2 stays.

The first sign-off run of the revision failed three things that the stage
then fixed. The repair had used cells that the flow keeps out
(``CKINVDCx16`` and the ``HB`` delay cells), and one such inverter took a
start flop's scan output, which the chain check does not follow, so the
stage now takes the flow's don't-use list. Repair on the global routes
legalizes its buffers at once and moved 22 start cells by a site or two,
so the start cells are locked around it, and the stage fails if any start
cell has moved. And the bench had 13 runs against the limit of 12, so the
ECO's bench keeps one single-lane seed (``make eco-sim`` runs two).

A smaller patch
---------------

A patch that keeps the released cones was tried in a scratch build. Over
8,192 weighted random vectors, a patched net whose value with the new bit at
0 equals a routed net can take that net's loads. The value with the bit at 1
then comes from a multiplexer of the bit where the routed top has that
value too. Taken while they brought more registers to their patched next
state, 15 such points (one on each lane's group bit but lane 0's) and the
patched cones of the three registers left made 1,455 cells, and a full
simulation of the edited netlist matched the patched one at every changed
register. But the released cones and their wires stay: only 104 cells drove
nothing afterwards. Global routing of the 4,306 touched nets left an overflow
of 5,451 tracks in the spine's middle, and the router ended with 29,729
markers at density 0.2, so the patch was not kept. Copying the cones whole
frees the wires of the 6,137 cells that they replace.
