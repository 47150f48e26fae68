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
The cones are spread thin at 0.2, so their wires are long; a placement that
keeps them closer without the router's markers, and a repair kept to the
new cells, are the next steps, with the ECO's sign-off configuration, its
place in ``make signoff`` and the hand-off of the revision.
