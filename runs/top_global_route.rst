Top global route
================

The top went to detailed routing with 281 tracks of global overflow in
top-9, 261 of them on M6 over the drain's SRAMs at the north end of the
spine. The bank routes with none. Detailed routing cleared every marker, but
the overflow showed where the floorplan was short of tracks. Each step below
was read from the congestion report (the nets in the overflowing gcells) and
the layout picture, and judged at global route.

Causes and fixes
----------------

- Over an SRAM only M5 and M6 are free, and M6 is the only horizontal layer.
  The SRAM stack stood against the north edge, so the L2 write pins above
  the SRAMs jogged sideways on M6 to their registers. The stack now stands
  10.8 um below the edge and the L2 write registers sit in the strip.
- The north banks' group and victim buses cross the SRAM columns at the
  heights of their pin slices. The two pairs of a column now stand 4.32 um
  apart, a channel with every layer free.
- With the pairwise compares the spine's intake and grouper packed to 70%
  beside the west banks' feedthrough pins while the south third stayed
  nearly empty. The top's placement density went from 0.55 to 0.45.
- The stacks from M5 to M8 left an M6 pad as tall as the M8 strap, which
  closed the M6 tracks under every M8 strap. The pads now keep the minimum
  width.
- The SRAM grid's first M5 strap stood on the west edge of each SRAM, over
  the pin column of the SRAMs in R0, and every remaining overflow in the
  column sat on that edge. The straps now stand 0.29 um inside both edges.
  A strap pitch of 2.16 um also cleared the column, but the drop at the
  SRAMs rose to 1.67% against 1.5%, so it was not kept.
- The placer filled the channel between the west banks with about 1,200
  cells, among them the intake's and the grouper's, fed from the west
  banks' feedthrough pins and driving logic in the spine, so their nets left
  by the channel's mouth and turned there along the spine's west edge. A soft
  blockage now keeps the channel for buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at global route (tracks)
     - on M6
   * - top-9
     - before
     - 281
     - 261
   * - top-14 (scratch route)
     - SRAM stack 10.8 um below the edge
     - 13
     - 10
   * - top-15
     - the same, another placement
     - 20
     -
   * - top-16
     - channel between the SRAM pairs
     - 6
     - 3
   * - top-17
     - pairwise compares in the grouper
     - 31
     - 23
   * - top-18
     - placement density 0.45
     - 15
     - 13
   * - top-19
     - narrow M6 pads
     - 1
     - 1
   * - top-20
     - SRAM straps off the pin edges
     - 1
     - 0
   * - top-29
     - west channel kept for buffers
     - 0
     - 0

Top-20 ends global routing with one edge one track over, vertical, at the
west side of the spine level with the channel between the west banks
(103.2, 145.4). The repairs after global routing reroute incrementally and
leave three edges one track over at the same place. Detailed routing ends
without markers. The static drop of top-19 was 1.42% (VDD) and 1.33% (VSS).

What limits the last track
--------------------------

Top-21 ends with one edge one track over at (103.2, 172.7), again on the
west side of the spine, and the router reports that the edge still has
free tracks below the 10% of each layer that the flow holds back. The
edge is not a local hot spot. Across the spine at that height (x from 101.3
to 191.7 um) every column of gcells uses its vertical tracks on M3, M5 and
M7 to within one or two of the adjusted capacity. The global routes that
cross the line y = 172.9 in the spine, each traced through its buffers to
the cells it joins:

=========================================== =======
nets                                         count
=========================================== =======
group bus to the north banks                 589
read-return pass-through between its stages  566
drain                                        235
west banks' feedthrough to the intake        181
intake and grouper                           203
clock                                        79
victim buses                                 16
other logic                                  1,641
total                                        3,510
=========================================== =======

The group bus and the pass-through must cross the spine at every height
between their ends, and M7 over the banks cannot take them, because over a
bank there is no horizontal layer to reach it from the spine. The spine's
width is fixed by the frozen outline. Run top-22, built on another wire
estimate (:doc:`rc_correlation`), placed the same logic a little
differently and ended with 7 tracks over, so the spine's vertical capacity
at this height has no margin left for the router.

Both of top-20's and top-21's last edges lie in the gcell column of the M5
strap pair that stands 2.4 um inside the spine's west edge, where that pair
and its stacks take about 8 M5 and 9 M3 tracks. Two scratch runs from the
sources of top-21 moved that pair, and a third kept the placed logic away
from the banks' edges. None was kept:

.. list-table::
   :header-rows: 1

   * - run
     - M5 straps of the standard-cell grid
     - overflow at global route (tracks)
     - where
   * - top-21
     - pairs every 5.4 um from the core edge, one 2.4 um inside the spine's
       west edge
     - 1
     - (103.2, 172.7), beside that pair
   * - top-23
     - the same pitch, centred in the spine, so the nearest pair stands
       4.4 to 4.7 um off each bank edge
     - 4
     - the mouth of the west channel, beside a pair that now stands there
   * - top-24
     - the pairs beside both spine edges left out (8 um gaps)
     - 3
     - the north corners of both channel mouths
   * - top-25
     - as top-21, with a soft placement blockage 4 um wide in front of each
       bank's inner edge, as in front of the SRAMs' pin edges
     - 1,361, global routing stopped
     - the west column of banks, which 777 nets cross on 800 tracks

The first routes of the whole top fell from 19,605 tracks over to 15,354
(top-23) and 14,744 (top-24), so the straps do take capacity there, but the
last tracks only moved to the next place where the buses turn, at the
channels' mouths. Keeping the logic off the banks' edges left 1,361 tracks
over, most of them across the west column of banks. The overflow stayed in
signoff/pending until top-29. Top-21's detailed routing ended with no
violation, and its GDS passed the sign-off DRC.

Two more scratch runs from the sources of top-21 tested the other side of
the cut. At the hot height the spine's logic is placed at 0.39 of its area
while the south third holds 0.03 to 0.07, so a lower target density should
spread the logic south and take nets off the cut. It spread the logic west
instead, into the channel between the west banks, whose horizontal tracks
then overflowed at the spine's edge:

.. list-table::
   :header-rows: 1

   * - run
     - placement density
     - spine at 160 to 180 um
     - overflow at global route (tracks)
     - where
   * - top-21
     - 0.45
     - 0.39
     - 1
     - spine, vertical
   * - top-26
     - 0.35
     - not measured
     - 2,315, global routing stopped
     - west channel, horizontal (2,219); spine 35, of them 22 vertical
   * - top-27
     - 0.40
     - 0.35
     - 573
     - west channel, horizontal (514); spine 38, of them 9 vertical

The cells in the west channel went from 1,229 in top-21, of them 316 of the
intake and 101 of the grouper, to 1,463 (top-27) and 1,876 (top-26), and the
spine's vertical overflow rose from 1 track to 9 (top-27) and 22 (top-26)
although its logic thinned. The density stays at 0.45. Top-27 ran with seven
threads, the others with eight.

The spine can only grow inside the frozen outline by taking from the
margins beside the banks. The west margin holds the intake's port buffers,
but the east one holds only the tie cells of the east banks' unused
feedthrough inputs. Top-28 left 3.46 um there (two steps of the 1.728 um
grid, with one strip of rows for the tie cells) and gave the third step to
the spine, which grew to 92.13 um. The first routes fell from 19,605 tracks
over to 16,001, but global routing ended with 3 tracks over, all vertical
and all at the mouth of the west channel, at (103.7, 144.8), (103.2, 145.4)
and (100.9, 156.8). The nets there are the group bus's repair buffers in a
column 2 to 3 um inside the spine's west edge, the west banks' scan ports
and the intake registers that the feedthrough feeds, so the tracks that
the east side gained did not reach them. The top also kept only +24.3 ps
after the tree (35 ps required). Top-28 was not kept.

The west channel
----------------

Top-28's last tracks pointed at the channel's mouth rather than at the
spine's width. In top-21 the channel between the west banks held 1,229
placed cells, 316 of them the intake's and 101 the grouper's, and in top-28
the intake's registers for the south-west bank's lanes sat 5 to 16 um inside
the channel, fed from feedthrough pins lower down on the spine's edge. Each
such net enters and leaves by the channel's mouth, where the west banks'
scan ports and the group bus's repair buffers also turn. The channel only
needs the buffers of the ports that enter there, so top-29 puts a soft
placement blockage over it, which keeps logic out and lets buffers in. The
logic that left the channel went into the spine.

.. list-table::
   :header-rows: 1

   * - run
     - cells in the west channel
     - first routes over (tracks)
     - end of global routing
     - after the repairs
     - setup slack placed, after the tree, final (ps)
   * - top-21
     - 1,229
     - 19,605
     - 1
     - 1
     - +140.0, +65.6, +54.9
   * - top-29
     - 53
     - 16,957
     - 0
     - 0
     - +134.1, +61.3, +75.5

Global routing of top-29 ended without overflow after 18 of its 30 extra
iterations. The repairs reroute incrementally: after the repair of timing
one edge in the drain was one track over (horizontal, at (126.5, 273.0)),
and the reroute after power recovery left none. Detailed routing ended
without violations. The tightest area is now the drain's, at (125.4, 281.6),
at 119% of what detailed routing can fill. The spine kept its width, so the
reading above that its vertical tracks had no margin left was wrong. The
last tracks came from the channel's logic turning at the mouth. Top-29 was
built again, with the same DEF, by the fresh-clone make signoff of release
1.1 (record "Release 1.1").

