Layer RC correlation
====================

The flow estimates wires from the placement up to global routing and from
the global routes after it, and every repair before detailed routing trusts
those estimates. The specification asks that the estimated wire capacitance
be within 8% of the extracted on nets over 20 um, and the worst setup slack
within 15 ps of the extracted, at both levels. ``make check-rc-scu_bank`` and
``make check-rc-scu`` measure both on the final layout against the flow's
extraction of the routed wires, at SS in the functional mode, with the
constraints behind the tree.

Since release 1.2 the check judges the layer table of
``flow/common/layer_rc.tcl`` on a global route of the final netlist, made in
the check's own session with the flow's routing settings, and prints the
single values' figures on the placement beside it (specification, section
"Wire estimates"). Up to release 1.1 it judged the single values, and the
sections below up to "Layer table" are about those.

Estimates in every stage
------------------------

Up to runs bank-10 and top-9 the flow's own stages never read the project's
estimate. The flow loads the kit's wire values in each stage unless
``LAYER_PARASITICS_FILE`` names a file, so placement, repair and the tree ran
on the kit's values, and only the project's reports (the placed summary and
the correlation check) read ``layer_rc.tcl``. The file is now passed to every
stage, and bank-12 was the first layout built on it.

Derivation
----------

The earlier file scaled the kit's signal resistance by 0.30, a figure fitted
to the worst slack with no physical reading. The values now come from the
routed layouts of bank-10 and top-9.

Resistance is the kit's value of each layer weighted by the routed length on
it, for the nets over 100 um that set the long paths, and taken apart by
direction (M2, M4, M6 horizontal; M3, M5, M7 vertical)::

    bank, 159 nets, 19,220 um   M2 4.6%  M3 3.9%  M4 17.0%  M5 39.2%  M6 35.3%
    top,  369 nets, 45,682 um   M2 7.9%  M3 13.0% M4 14.5%  M5 18.4%  M6 23.4%  M7 22.8%

=========== ============== ============== ================
level       horizontal     vertical       unit
=========== ============== ============== ================
bank        1.714e-2       2.084e-2       kohm/um
top         2.048e-2       2.055e-2       kohm/um
both, used  1.93e-2        2.06e-2        kohm/um
=========== ============== ============== ================

One file serves both levels, so the used values weight the two levels by
their routed length. The extraction reads 23.6 to 23.8 ohm/um on the same
nets, about 15% more, because it counts the vias.

Capacitance is what the extraction gives per micron of routed wire on the
nets over 20 um: 0.188 fF/um in the bank, 0.203 in the top, 0.200 over both,
1.16 times the kit's signal value. Two-pin routes are within 1% of their
half-perimeter (median 1.014 in the bank, 1.007 in the top), so the excess
is coupling in dense routing, not detours.

Results
-------

.. list-table::
   :header-rows: 1

   * - layouts
     - estimate
     - bank capacitance
     - bank slack
     - top capacitance
     - top slack
   * - bank-10, top-9
     - fitted (R x 0.30, C x 1.16), as reported then
     - +3.00%
     - -9.6 ps
     - -6.46%
     - +7.8 ps
   * - bank-10, top-9
     - derived, checked on the same layouts
     - +2.52%
     - -15.8 ps
     - -6.92%
     - -29.4 ps
   * - bank-14, top-16
     - derived, used in every stage
     - +0.74%
     - -7.8 ps
     - -0.29%
     - -29.4 ps
   * - bank-14, top-16
     - kit capacitance by direction (1.815e-1, 1.60e-1), checked only
     - -13.57%
     - -4.3 ps
     - -16.75%
     - +9.7 ps
   * - bank-14, top-18
     - derived, used in every stage
     - +0.74%
     - -7.8 ps
     - -2.43%
     - -29.5 ps
   * - bank-14, top-20
     - derived, used in every stage
     - +0.74%
     - -7.8 ps
     - -0.98%
     - -13.1 ps
   * - bank-14, top-21
     - derived, used in every stage
     - +0.74%
     - -7.8 ps
     - -0.76%
     - -21.6 ps
   * - bank-14, top-21
     - kit extraction rules, checked only
     - -7.43%
     - -4.3 ps
     - -7.06%
     - -41.4 ps
   * - bank-15, top-22
     - kit extraction rules, used in every stage
     - -12.46%
     - -3.7 ps
     - -14.50%
     - -24.2 ps
   * - bank-14, top-29
     - derived, used in every stage
     - +0.74%
     - -7.8 ps
     - -1.21%
     - -29.5 ps

The totals agree within 2.5% once the flow builds on the derived estimate.
The top's worst slack is the weak figure. In top-16 and top-18 the
estimate's worst path ran over long M7 wires (a drain return select into an
SRAM's write data, 44 to 63 um a net), which the extraction gives about
0.16 fF/um against the estimate's 0.200, so the estimate was 30 ps
pessimistic there. Taking the kit's capacitance by direction fits that path
but leaves the totals 14 to 17% short, so no single value per direction
serves both of the specification's figures. Top-20 passed by 1.9 ps, because
its worst path ran on shorter wires, and top-21, which differs from it by
one held port buffer, misses again by 6.6 ps. Top-29, whose placement keeps
the west channel free of logic (record "Top global route"), misses by
14.5 ps. Its estimated worst path, at +46.0 ps, again runs into a drain
SRAM's write data, from the south-west bank's victim data across the spine,
while the extracted worst path is the intake's head address into the head
entry's clock gate, at +75.5 ps.

Estimate from the extraction rules
----------------------------------

A third kind of estimate takes no value per length at all. The router can
estimate each Steiner wire from the kit's extraction rules, the same rules
file that the extraction reads, so that each wire gets the capacitance and
resistance that the rules give its layer and width. Checked on bank-14 and
top-21, it kept the bank within both limits but moved the top's worst path
to 41.4 ps pessimistic. Bank-15 and top-22 were then built with it in every
stage, in a scratch build folder. Both levels came out with their totals
12 to 15% short, which suggests that the estimate prices each wire without
the neighbours that the routed wires have, and the top's worst path was
still 24.2 ps pessimistic. Top-22 also ended global routing with 7 tracks of
overflow. These runs were not kept.

Where the top's slack differs
-----------------------------

Every estimate so far has put the top's worst path 20 to 40 ps below the
extracted, while the totals moved between -15% and +3%. The difference
comes from the scatter between nets, not from the mean. On top-21 the
estimate's worst path runs from ``st_be[35]`` through the south-west bank's
feedthrough into the grouper's remaining mask::

    estimated   st_be[35] -> u_intake.head_remaining[8]   slack  35.8 ps
    extracted   same path                                  slack  58.9 ps
    extracted   u_intake.head_addr[467] -> head_remaining[3]  57.4 ps (worst)

Of the 23 ps on that path, 20 ps lie in the data path, spread over its nets
(13.2 fF estimated against 11.3 fF extracted on one repair buffer's output,
8.9 against 7.2 on the next), and 3 ps in the clock. The estimate's ratio to
the extraction runs from 0.81 to 1.38 between the 10th and 90th percentile
of the top's nets, and the worst estimated path is the one whose nets are
most overestimated. No value per length removes that scatter, so the miss
stands in signoff/pending with the derived estimate in use, whose totals
meet the specification at both levels.

A value per direction measured from the extraction was checked too, on
bank-14 and top-21. Each net over 20 um but the clock nets was estimated
once with capacitance on its horizontal Steiner wires only and once on its
vertical ones, and the extracted capacitance was fitted to the two lengths
by least squares:

=========== ========= ============ ============ ============== ==============
level       nets      horizontal   vertical     ratio, 10th    ratio, 90th
                      (fF/um)      (fF/um)      percentile     percentile
=========== ========= ============ ============ ============== ==============
bank        3,357     0.216        0.166        0.864          1.234
top         17,774    0.202        0.204        0.814          1.407
=========== ========= ============ ============ ============== ==============

At the top the two directions come out equal, so a value per direction
cannot move its worst path. With the derived 0.200 fF/um the ratio scatters
as widely within each band of length (10th to 90th percentile 0.77 to 1.33
under 30 um, 0.81 to 1.36 from 50 to 100 um), so the spread lies between
nets of one length, not between lengths. This fit was not built into the
flow.

The release run of release 1.0 (``make signoff`` in a fresh clone of commit
1578d3d) rebuilt bank-14 and top-21 byte for byte, and its correlation
check gave the figures of the bank-14, top-21 row::

    RC CORRELATION scu_bank PASS: capacitance +0.74% (limit 8%), setup slack
    -7.8 ps (limit 15 ps) on 4084 nets
    RC CORRELATION scu FAIL: capacitance -0.76% (limit 8%), setup slack
    -21.6 ps (limit 15 ps) on 18253 nets

The release run of release 1.1 (``make signoff`` in a fresh clone of commit
5afda7c) built bank-14 again and top-29, and gave the figures of the
bank-14, top-29 row::

    RC CORRELATION scu FAIL: capacitance -1.21% (limit 8%), setup slack
    -29.5 ps (limit 15 ps) on 18051 nets

Not checked: the fast corner (the flow uses one set of values for both) and
nets under 20 um.

Layer table
-----------

Every attempt above examined capacitance per micron, with one resistance
for each direction. The estimate on global routes, which the repair before
detailed routing uses, took the kit's layer table unchanged. Release 1.2
fits a table of its own for M2 to M7 and uses it there
(``make fit-layer-rc``, ``scripts/fit_layer_rc.py``), from the routed
layouts of bank-14 and top-29: 22,122 nets over 20 um, clock nets included.

Fitted against the drawn length on each layer, the extraction's resistance
is reproduced exactly (residual 0.0%), which gives the extractor's own
values: 2.97e-2, 3.13e-2, 1.80e-2, 1.90e-2, 1.19e-2 and 1.25e-2 kohm/um for
M2 to M7, and 17.2, 17.0, 17.0, 11.7, 11.7 and 8.1 ohm for the vias V1 to
V6, which carry 28.2% of the resistance. Capacitance per net scatters by
20.9% rms around that fit. The kit's resistance of M6 and M7 is the same,
its M2 and M3 values are 56% and 16% higher, and its capacitance is 12 to
27% lower than the fit on every layer but M4, where it is 4% higher.

That table did not serve the estimate. On the same nets it read the
capacitance 12.4% and the resistance 9.7% high, because the estimate prices
each global route and these are not the drawn wires: 1.13 times their
length in all, 1.9 times on M2, 1.8 times on M3 and 0.78 times on M5::

    layer  drawn (um)  global routes (um)
    M2        51,910        99,181
    M3       167,421       304,651
    M4       226,251       232,006
    M5       296,882       232,669
    M6       235,608       231,852
    M7       175,575       200,501

So the table is fitted to the lengths that the estimate reads. A global
route of each final database is estimated once for each layer with that
layer at 1 kohm and 1 fF per micron and the others near 0, and once for each
via cut (``scripts/global_route_lengths.tcl``), which gives every net's
length on each layer of its global route and its vias as the estimate counts
them. The extraction is fitted to those lengths by least squares. The vias
keep the values of the drawn fit, because fitted freely the upper cuts came
out below 0 (their counts follow the upper layers' length).

======== ============ =============== =================
layer    fF/um        kohm/um         vias, ohm
======== ============ =============== =================
M2       0.1825       2.266e-2        V1 17.2
M3       0.1701       2.076e-2        V2 17.0
M4       0.1827       1.817e-2        V3 17.0
M5       0.1724       1.729e-2        V4 11.7
M6       0.1830       1.380e-2        V5 11.7
M7       0.1709       1.568e-2        V6 8.1
======== ============ =============== =================

On the fitted nets the table's capacitance is 0.76% high in total with 15.0%
rms per net, and its resistance 0.98% low with 21.2% rms, the vias 21.9% of
it. Fitted to one level alone, the layers' capacitance moves by up to
0.03 fF/um (M3 0.141 in the bank, 0.172 at the top), so one table serves
both levels at that cost. The single values for the placement are what the
table gives on the global routes per micron of drawn wire: 1.797e-2 kohm/um
across and 2.030e-2 up (nets over 100 um), and 0.1986 fF/um.

Bank-18 and top-32 were built on the table and the single values in every
stage, with the hold repair of record "Hold repair". Top-33 is top-32 with
the router's last three markers mended, and bank-18 and top-33 are the
layouts of release 1.2. The figures below are those of its release run,
and the check read the same on top-32:

.. list-table::
   :header-rows: 1

   * - layouts
     - estimate
     - bank capacitance
     - bank slack
     - top capacitance
     - top slack
   * - bank-14, top-29
     - layer table on global routes, checked only
     - +5.34%
     - -3.9 ps
     - -0.26%
     - -43.6 ps
   * - bank-18, top-33
     - layer table on global routes, judged
     - +6.36%
     - -13.0 ps
     - -1.03%
     - -36.4 ps
   * - bank-18, top-33
     - single values on the placement, printed beside
     - -1.34%
     - -4.4 ps
     - -3.23%
     - -20.9 ps

The bank meets both figures on the table, and the top meets the
capacitance. The top's worst slack misses by 21.4 ps. The table's worst
path at top-32, read before the markers were mended, is the intake's head address into the head entry's clock
gate, which the extraction gives 86.1 ps against the estimate's 46.9 ps
(the extracted worst is 83.3 ps)::

                        launch clock   data path   capture clock   slack
    global routes          418.3 ps     618.7 ps     229.3 ps       46.9 ps
    extracted              389.0 ps     590.6 ps     211.4 ps       86.1 ps

Of the 39.2 ps, 28.1 ps lie in the data path, 9.4 ps in the clocks (the
launch 29.3 ps late, the capture 17.9 ps late, 2.0 ps more pessimism
removed) and 1.7 ps in the gate's setup time. Two things limit the table
there:

- Clock nets. The table reads the clock nets' capacitance 21% high at the
  top and 19% in the bank, so both clock edges come late. The trunk nets of
  the tree (223 of 684 at the top) are routed with double spacing
  (``CTS_NDR_0`` in the DEF), which leaves them less coupling than the
  signal nets that set the fit, and one table has no value for a rule.
- Layer assignment. The estimate prices the global route's layers, and the
  detailed router does not always keep them. On top-29 a repair buffer's
  output on the drain's return select runs 66.2 um on M7 as drawn, while its
  global route runs 21.7 um on M3, 9.7 um on M5 and 34.2 um on M7. A table
  fitted over all nets cannot price that per net.

The row stays in signoff/pending with this fourth attempt named beside the
three before it.

Route stage estimate against the sign-off's extraction
-------------------------------------------------------

Release 1.3 changed what the target is measured on, in three ways, and made
its fifth attempt on the estimate.

- Extraction. The flow's extraction, which every check read, came from the
  layout tool's own extractor, while the sign-off extracts the layout with
  OpenROAD. On bank-18 and top-33, from the same layout and rules, the
  layout tool read 5.1% and 5.9% more capacitance on nets over 20 um (per
  net 0.97 to 1.18 and 1.01 to 1.12 times, 10th to 90th percentile) and
  put the worst setup slack 2.9 ps and 9.5 ps lower. The flow now extracts
  on OpenROAD from its DEF, and its SPEF equals the sign-off's line for
  line (``check-extraction-LEVEL``).
- Estimate. The check had made a global route of its own on the final
  database. That route in fact routed no net, because every net had wires,
  so the estimate read the route stage's guides that the database keeps.
  The route stage now writes the estimate that its repairs acted on, and
  the check judges that, timed in one session with the extraction. A route
  of the check's own, on the final database with its wires removed, is
  printed beside it.
- Clock nets. Clock and signal nets are reported apart, with what the clock
  nets' error costs in slack at each stage.

Release 1.2's layouts, judged this way (the route stage's estimate from its
saved global routes, against the sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - layer table
     - bank capacitance
     - bank slack
     - top capacitance
     - top slack
     - clock nets, bank and top
   * - release 1.2 (fitted to the layout tool's extraction)
     - +11.79%
     - -17.6 ps
     - +4.81%
     - -45.8 ps
     - +34.6%, +36.7%
   * - refitted (release 1.3)
     - +5.71%
     - -8.2 ps
     - +1.68%
     - -36.9 ps
     - +28.0%, +31.1%

The refit takes the route stage's global routes of bank-18 and top-33 and
the sign-off's extraction, and leaves the clock nets out (21,035 signal nets
over 20 um). The layers' capacitance falls to 0.158 to 0.173 fF/um. The
clock nets' own values, per micron of drawn wire, are 0.144 fF and
3.8e-2 kohm with their vias; the table prices them 29% high.

On top-33 the clock nets' error cost the route stage's worst slack 11.0 ps,
and the rest lies in the data path. The estimate reads short nets high and
long nets low, by net capacitance on the refitted table:

=================== ======= ================
extracted per net   nets    estimated
=================== ======= ================
under 1 fF          34,210  +23.9%
1 to 2 fF           4,047   +19.8%
2 to 4 fF           4,280   +17.0%
4 to 8 fF           6,849   +9.8%
8 to 16 fF          8,204   +0.5%
16 fF and more      2,204   -6.0%
=================== ======= ================

The global routes run 1.12 to 1.29 times the drawn length in every length
band, most on the shortest nets, and put a third of the long nets' length
on M2 and M3, where the drawn wires have 15%. The extraction gives
0.167 fF per drawn micron on nets under 2 um and 0.193 on nets of 50 to
100 um. A worst path through logic runs mostly on short nets, so it reads
late: on top-33 the estimate's worst path, from the intake's head address
to the head entry's clock gate, takes 41 ps more in its data path and
12 ps more in its clocks than extracted. A table fitted with each net's
relative error weighted alike met the slack on both levels (+2.0 and
+2.1 ps) but read the long nets 17% low, so one table per layer cannot meet
both figures on these routes. That fit was checked only.

The global routes' layers were tried next. Two scratch builds held back
more of M2 and M3 and less of M5 before global routing, so that the global
routes' layers come nearer the drawn ones, each with a table refitted to
its own routes:

.. list-table::
   :header-rows: 1

   * - build
     - routing capacity held back
     - M3, global/drawn, both levels
     - bank slack
     - top slack
   * - bank-19, top-34
     - 0.10 on every layer
     - 290/145 mm
     - -9.1 ps
     - -8.5 ps
   * - bank-20, top-35
     - M2 0.35, M3 0.45, M5 0, others 0.10
     - 237/142 mm
     - -18.3 ps
     - -47.3 ps
   * - bank-21, top-36
     - M2 0.50, M3 0.60, M4 0.15, M5 0, M7 0
     - 186/138 mm
     - -18.1 ps
     - -15.4 ps

Nearer layers did not bring the slack nearer, and the incremental routes of
the repairs left 449 and 764 tracks of overflow at the top before their
reroutes, so the even capacity stays. The three builds differ only in that
capacity (and, through the bank's views, in the top's placement), yet the
top's extracted worst slack is +48.1, +87.5 and +59.8 ps: the route stage
moves the worst path by tens of picoseconds, and the judged difference
moves with it.

Bank-19 and top-34 were built on the refitted table with the even capacity,
first in a scratch folder with 4 threads and then by the fresh-clone
``make signoff`` of release 1.3 with 8, with the same DEFs. The check of
that run, before and after:

.. list-table::
   :header-rows: 1

   * - release, layouts
     - judged estimate and extraction
     - bank
     - top
   * - 1.2, bank-18 and top-33
     - layer table on the route stage's guides, layout tool's extraction
     - +6.36%, -13.0 ps
     - -1.03%, -36.4 ps
   * - 1.2, bank-18 and top-33, judged again
     - route stage's estimate, sign-off's extraction
     - +11.79%, -17.6 ps
     - +4.81%, -45.8 ps
   * - 1.3, bank-19 and top-34
     - route stage's estimate, sign-off's extraction
     - +5.10%, -8.8 ps
     - +1.00%, -7.5 ps

Both levels meet both figures, and the row is gone from signoff/pending.
The top's figure is not a measure of the data path alone. Its clock nets'
estimate reads 28.2% high, and with their extracted wires in place the
route stage's estimate reads the top's worst path 28.0 ps pessimistic (the
bank's 4.5 ps), because the late capture clock there hides part of the data
path's excess. The short-net excess above and the clock nets, which the
layout tool cannot price apart, are what limit the estimate now.
