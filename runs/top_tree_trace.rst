Top clock tree insertion
========================

The top's clock tree balances its own registers to the banks, whose Liberty
views carry each bank's tree as clock-tree path arcs on ``clk_core``. At SS
the tree of top-34 (release 1.3) reaches the top's port registers 448.4 ps
after the ``clk_core`` pin, where top-33 (release 1.2) took 365.2 ps. Over
the same step the top's setup slack at sign-off fell from +92.7 to +48.0 ps
and its hold-repair cells grew from 887 to 1,425. This record finds where
the 83 ps lie, what put them there, and what they have to do with the
setup and hold figures.

Rebuilds
--------

Both releases were rebuilt from their release commits in fresh clones,
each with an empty build folder of its own, side by side with 4 threads
each (``PNR_THREADS=4 SYNTH_THREADS=4``). At both commits ``make
final-scu_bank`` builds the bank and ``make views-scu_bank final-scu`` its
views and the top. The DEFs came out as the release records give them:

======= ======== ========== ========== =====================
release commit   bank DEF   top DEF    time, both levels
======= ======== ========== ========== =====================
1.2     ee4cd1c  a6f4df69   57530742   2.9 minutes
1.3     0d2f723  25ec1408   001c3fc1   3.8 minutes
======= ======== ========== ========== =====================

Every figure below was read from these builds with ``make tree-report``
(``scripts/clock_tree_report.tcl``), the port-register clock check's
script and timing reports of the final layouts. Top-33's final SPEF is the
layout tool's extraction, as at release 1.2. Extracted on OpenROAD as at
release 1.3, its port registers read 363.8 ps instead of 365.2 and its
bank pins 121.5 instead of 121.2, so the change of extraction is no part
of the growth.

Where the growth lies
---------------------

Every figure is at SS on the final extraction, midway between the early
and the late arrival as the port-register clock check reads it.

.. list-table::
   :header-rows: 1

   * -
     - top-33 (release 1.2)
     - top-34 (release 1.3)
   * - port registers, min, mean and max
     - 354.4, 365.2, 376.9 ps (4,118)
     - 431.8, 448.4, 467.3 ps (4,113)
   * - bank clock pins, min and max
     - 116.2, 126.2 ps
     - 190.9, 197.5 ps
   * - SRAM clock pins, min, mean and max
     - 271.0, 354.5, 408.1 ps
     - 430.7, 455.2, 514.3 ps
   * - bank tree from its view at the pin's slew, latest register
     - 255.5 to 257.4 ps
     - 264.9 to 267.1 ps
   * - port registers at FF, mean; bank pins at FF
     - 222.6 ps; 73.9 to 83.0 ps
     - 272.9 ps; 119.5 to 122.6 ps
   * - levels from the pin to a sink (buffers and gates)
     - 3 to 11
     - 3 to 10
   * - buffers: BUFx4, x6f, x8, x12f, x16f
     - 583: 50, 267, 62, 108, 96
     - 565: 25, 252, 107, 92, 89
   * - clock gates in the tree
     - 68
     - 68
   * - wire of the tree's nets
     - 25,592 um
     - 24,354 um
   * - first two levels: cell, place, wire driven
     - BUFx16f at (102.5, 1.1), 120.8 um; BUFx12f at (145.6, 79.9), 138.1 um
     - BUFx16f at (114.7, 8.9), 161.2 um; BUFx8 at (175.0, 111.0), 239.3 um
   * - wire from the pin to the first buffer
     - 1.6 um
     - 20.8 um

The report's lines for top-34 at SS, the path to one bank cut short::

    clk_core: 8008 sinks, 633 tree cells (565 buffers and inverters, 68 gates), levels 3 to 10
    clk_core: tree wire 24354.2 um on 634 nets
    clk_core: level 0, the port's net, wire 20.8 um
    clk_core: level 1, 1 BUFx16f_ASAP7_75t_L, wire driven 161.2 um
    clk_core: level 2, 1 BUFx8_ASAP7_75t_L, wire driven 239.3 um
    clk_core SS port registers: 4113 pins, min 431.8 ps, mean 448.4 ps, max 467.3 ps
    clk_core SS scu_bank clock pins: 4 pins, min 190.9 ps, mean 193.9 ps, max 197.5 ps
    clk_core SS fakeregfile_64x64 clock pins: 18 pins, min 430.7 ps, mean 455.2 ps, max 514.3 ps
    u_bank2/clk_core at 190.9 ps: port, 20.8 um > clkbuf_0_clk_core BUFx16f_ASAP7_75t_L
        at (114.7, 8.9), 46.9 ps, 161.2 um > clkbuf_1_0__f_clk_core BUFx8_ASAP7_75t_L ...

The trunk carries the growth. Both trees send the four bank pins off the
second level, through one leaf buffer for each pair of banks, and hang the
registers below the same buffer. From the pin to the output of the second
level top-33 takes 74.8 ps and top-34 125.9 ps. The leaf buffers to the
banks add 21.6 ps more, so the bank pins come 72.7 ps later on average. The
registers follow the bank pins, because the builder balances them to the
pins plus the banks' own trees: the port registers' mean lies 244.0 ps
after the bank pins' mean in top-33 and 254.5 ps in top-34. Of these
10.5 ps, 9.5 ps are the bank's view, whose latest register path at zero
slew grew from 246.4 to 254.8 ps between bank-18 and bank-19 (the earliest
from 157.2 to 161.5 ps), with the rest from the slower slew at the pins.
The tree's size hardly moved: 18 fewer buffers, one level fewer and 5%
less wire. Top-34's trunk is simply slower, with its root 20.8 um from the
pin, a BUFx8 where top-33 has a BUFx12f on the second level, and that
buffer 29 um east of the spine's middle, driving 239 um.

By level, with clock gates counted as a level as they are in the path to
a register:

===== ================== ==================
level top-33             top-34
===== ================== ==================
1     1 cell, 121 um     1 cell, 161 um
2     1, 138 um          1, 239 um
3     3, 207 um          3, 376 um
4     1, 105 um          2, 172 um
5     3, 129 um          2, 330 um
6     4, 308 um          9, 217 um
7     13, 491 um         16, 633 um
8     38, 1,427 um       84, 1,753 um
9     128, 5,158 um      157, 7,993 um
10    302, 13,385 um     358, 12,460 um
11    157, 4,124 um
===== ================== ==================

The wire of a level is that of the nets its cells drive. The tree below the
trunk differs in shape but not in kind: both use mostly BUFx6f at the
leaves and BUFx16f above them.

Cause
-----

The tree is already slow at the tree stage, before any routing: top-34's
stage summary puts the bank pins at 203.2 ps, top-33's at 125.6 ps. The
tree stage was therefore run alone, in scratch folders, on top-34's
placement, netlist and bank views, with one input changed at a time. The
table gives the bank pins' latest arrival in the stage's summary and the
cells that its hold repair added.

.. list-table::
   :header-rows: 1

   * - wire values at the tree stage
     - runs
     - bank pins
     - hold cells
   * - release 1.3's table (top-34 as built)
     - 1
     - 203.2 ps
     - 1,233
   * - release 1.2's table
     - 1
     - 127.8 ps
     - 673
   * - release 1.3's table with release 1.2's M5 row only
     - 1
     - 128.4 ps
     - 706
   * - release 1.3's table with release 1.2's single values only
     - 1
     - 132.4 ps
     - 524
   * - release 1.3's table, M5 scaled by 0.99 to 1.01
     - 8
     - 127.7 to 146.8 ps, and 202.9 ps at 0.999
     - 593 to 1,065
   * - release 1.2's table, M5 scaled by 0.99 to 1.01
     - 8
     - 127.8 to 146.5 ps
     - 474 to 719
   * - release 1.3's table, two other ``set_wire_rc -clock`` values
     - 2
     - 203.2 ps
     - 1,233
   * - release 1.3's table on top-33's placement and netlist
     - 1
     - 138.3 ps
     - 647
   * - release 1.3's table with bank-18's views
     - 1
     - 158.4 ps
     - 965
   * - tree built without regard to the data paths, release 1.3's table
     - 1
     - 129.8 ps
     - 676
   * - the same, release 1.2's table
     - 1
     - 191.6 ps
     - 807

The tree builder has two kinds of trunk for this top. In every run of the
table whose bank pins came later than 190 ps, the root buffer stood about
21 um from the pin and a BUFx8 drove the second level. In every other run
the root sat at the pin and the bank pins came at 127 to 159 ps. Which kind
comes out turns on changes far below any that the estimates resolve. A
0.1% step of one layer's values flips it, and so does building with or
without the data paths, in opposite directions for the two tables. The
tree builder prices its trunk by the layer values of the table, since the
M5 row alone moves it. The ``set_wire_rc -clock -layer M5`` of
``flow/common/pre_tree.tcl`` reaches none of it: with two other clock
values the tree and every figure of the stage stayed the same.

The change between the releases that made it is therefore the refit of the
layer table (commit 03a5495, "Refit the layer table to the route stage's
global routes and the sign-off's extraction"), which lowered the
capacitance of M4 by 5.2% and of M6 by 6.4% and moved M5 by 0.6%. With
release 1.2's table, or with only its M5 row, top-34's own placement gets
the short trunk. The refit is not wrong in itself. It was fitted to signal
nets, the tree takes its trunk's values from it, and on release 1.3's
placement it landed on the long trunk, where most nearby values do not.
The bank's view adds 9.5 ps on top, from bank-19's own tree.

Hold and setup
--------------

To see what the trunk does to the rest, the top was built twice more from
the tree stage on, in the release 1.3 clone's build folder, on top-34's
placement and bank-19 with 4 threads. Top-37 builds its tree with M5's
values taken 0.2% lower, only while the tree is built, which gives the
short trunk and stands for a tree of that kind. Top-38 prices the tree's
layers M4 to M6 at the clock nets' own extracted values, 0.144 fF/um and
3.8e-2 kohm/um (record "Layer RC correlation"), again only while the tree
is built. Every figure is from the final layout and the flow's extraction,
which equals the sign-off's. The same folder then rebuilt top-34 with its
release DEF, so the changes left nothing behind.

.. list-table::
   :header-rows: 1

   * -
     - top-34
     - top-37, short trunk
     - top-38, clock values
   * - port registers at SS, min, mean and max
     - 431.8, 448.4, 467.3 ps
     - 345.6, 372.4, 391.1 ps
     - 372.5, 396.4, 411.9 ps
   * - bank clock pins at SS
     - 190.9 to 197.5 ps
     - 119.7 to 123.9 ps
     - 145.4 to 150.0 ps
   * - SRAM clock pins at SS, mean
     - 455.2 ps
     - 354.1 ps
     - 358.0 ps
   * - port registers at FF, mean
     - 272.9 ps
     - 229.3 ps
     - 246.9 ps
   * - setup slack after the tree (flow report, limit 35 ps)
     - +53.1 ps
     - +23.8 ps
     - +20.7 ps
   * - setup slack on global routes
     - +40.6 ps
     - +43.7 ps
     - +46.2 ps
   * - setup slack at SS, extracted
     - +48.1 ps
     - +87.8 ps
     - +90.2 ps
   * - hold slack at FF, extracted
     - +3.0 ps
     - +1.5 ps
     - +3.8 ps
   * - cells named by hold repair
     - 1,425
     - 832
     - 1,370
   * - overflow after global routing, router markers
     - 0, 0
     - 0, 0
     - 3 tracks, 0
   * - top DEF (MD5)
     - 001c3fc1
     - 19e762c9
     - c6916425

The trunk explains the setup loss. On the same placement a short trunk
ends 39.7 ps better at sign-off than top-34, near top-33's +92.7 ps. Top-34's
worst path, from the south-west bank's victim request into the drain's
free-entry count, does not lose it in its clocks: launch and capture both
come about 78 ps later than in top-33 and cancel, and the reconvergence
credit grows by 4.5 ps. It loses it in the top's cells from the bank pin to
the register::

                                top-33    top-34    top-37
    launch, u_bank2/clk_core     125.4     203.6     128.9
    bank's arc to vic_req_multi  429.6     438.3     433.8
    top's cells to the D pin     525.1     616.5     417.5
    capture clock                332.7     411.6     337.6
    slack                       +141.6     +48.1    +247.6

The repairs after the tree size all cells for slack and area together.
On top-34's tree they left this path on RVT full adders, where top-33 has
LVT full adders and top-37 rebuilt the chain into SLVT and RVT gates. The
repair was not followed step by step.

The trunk accounts for the hold growth in top-37, which ends with 832
cells, fewer than top-33's 887, but not in top-38, which keeps 1,370 with
an insertion between the two. Beside the pass-through's registers, which
take 300 to 500 cells in every build, each tree puts most of its hold cells
on one group of registers that it clocks early against their drivers.
The pass-through's registers take theirs from ``rret_in``, whose hold
budget counts from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - registers behind hold cells (D pins)
     - top-33
     - top-34
     - top-37
     - top-38
   * - ``u_passthrough.north_q``
     - 513
     - 418
     - 329
     - 383
   * - ``u_grouper.group_data``
     - 0
     - 429
     - 193
     - 0
   * - ``u_intake.second_addr``
     - 0
     - 87
     - 34
     - 0
   * - ``u_intake.head_data`` and ``head_addr``
     - 0
     - 0
     - 17
     - 744

Which group that is depends on the tree's shape below the trunk, not on its
insertion, so the hold count is not a measure of the trunk.

Fix
---

No change is proposed for the next layout of the top. The long trunk is
one of two outcomes that the tree builder picks between on changes of a
tenth of a percent, so a table or setting that gives the short trunk on
release 1.3's placement is no more than a different draw, and the next
layout will have its own placement. Top-37 shows what a draw of the short
kind is worth on this placement: 76 ps less insertion, +39.7 ps of setup
at sign-off and 593 fewer hold cells.

Pricing the tree on the clock nets' own values (top-38) was the only
setting tried that kept the short kind of trunk over six tree-stage runs,
with M4 to M6 scaled by 0.99 to 1.01: the bank pins came at 143 to 150 ps
at the stage, 15 to 22 ps behind the best short trunks, with 768 to 1,196
hold cells. Built through, it gained 52 ps of insertion and 42 ps of setup
but kept the hold cells, and both it and top-37 miss the project's
stage margin after the tree (35 ps), at +20.7 and +23.8 ps. That worst
path after the tree runs from the drain FIFO's read pointer into its read
address registers, through a hold cell of 79 ps. Top-34 passed that
margin at +53.1 ps on its long trunk. A fix of the trunk therefore needs
the margin after the tree looked at too, and that was not done.

For the next layout, the tree can be read as soon as the layout is
routed: ``make tree-report`` gives the bank pins' arrival, the first two
levels and their wire in a few seconds. Short trunks put the bank pins at
116 to 150 ps at SS and long ones at 190 ps and more.

The top of release 2.0
----------------------

Top-40, the top with spare cells (record "Spare cells"), was measured
apart with ``make tree-report`` on its final layout. Its tree has the
short trunk: the root buffer sits 1.6 um from the clock pin, and the bank
pins are reached at 138.5 to 150.5 ps at SS. Its port registers sit at
419.7 to 449.8 ps at SS (mean 432.7 ps), 15.7 ps earlier than top-34's
mean. The tree has 602 buffers and inverters and 68 clock gates, its
8,068 sinks sit 4 to 13 levels below the pin, and it has 24,702 um of wire.
Its setup slack at sign-off is +71.4 ps, and it holds 1,698 hold-repair
cells against top-34's 1,425, which fits this record's finding that the
hold cells follow the tree's shape and not its insertion alone. No setting
of the tree was changed for top-40, since the record found no fix that
also keeps the margin after the tree.

Not checked
-----------

- No sign-off was run on top-37 or top-38. Their figures are the flow's,
  on the flow's extraction, which equals the sign-off's.
- Only the top's tree was traced. The bank's tree grew by 8.4 ps in its
  view between bank-18 and bank-19, and why was not followed.
- The tree stage's runs cover top-34's placement, and one run top-33's.
  How often the long trunk comes on other placements is not known.
- Placing the root buffer at the pin by hand and building the tree below
  it was tried once at the tree stage and gave a broken tree (slews of
  3 ns), so it was dropped.
- The hold cells were followed to the registers that they feed, not to the
  paths' start points.
