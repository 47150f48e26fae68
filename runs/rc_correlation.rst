Layer RC correlation
====================

The flow estimates wires from placement until the router has run, so every
repair before routing trusts those estimates. The specification asks that the
estimated wire capacitance be within 8% of the extracted on nets over 20 um,
and the worst setup slack within 15 ps of the extracted, at both levels.
``make check-rc-scu_bank`` and ``make check-rc-scu`` measure both on the final
layout: the flow's own estimate (``flow/common/layer_rc.tcl`` with
``estimate_parasitics -placement`` and the constraints behind the tree)
against the flow's extraction of the routed wires, at SS in the functional
mode.

Kit values
----------

With the kit's signal wire values (``setRC.tcl``), the routed levels of runs
bank-6 and top-6 read::

    nets over 20 um: 4730 (728 clock)
    wire capacitance: estimated 37.534 pF, extracted 41.617 pF, -9.81%
    worst setup slack: estimated 66.2 ps, extracted 74.4 ps, difference -8.2 ps

    nets over 20 um: 18265 (435 clock)
    wire capacitance: estimated 160.174 pF, extracted 194.609 pF, -17.69%
    worst setup slack: estimated 17.0 ps, extracted 31.2 ps, difference -14.1 ps

The median net was estimated at 0.93 (bank) and 0.81 (top) of its extracted
capacitance. Routes detour around the Steiner tree, and more so at the top,
where the buses cross the spine between blocked areas. Clock nets were within
4%, since the clock estimate already goes by the routed layer (M5).

Fit
---

Two scale factors on the kit's signal values were searched on both levels at
once, because one file must serve both. The capacitance is 1.16 times the
kit's value. The resistance is 0.30 times the kit's value, which has no
physical reading: the routed length on M2 to M7, weighted by each layer's
resistance, gives 0.73. With 0.73 the top's estimate was 33 ps pessimistic,
because the placement estimate adds delay on the long intake and bus nets
that the routed wires on M6 and M7 do not have. The fitted pair is an
empirical correlation and is valid for this floorplan and layer use.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - estimate
     - bank capacitance
     - bank slack
     - top capacitance
     - top slack
   * - bank-6, top-6
     - kit values
     - -9.81%
     - -8.2 ps
     - -17.69%
     - -14.1 ps
   * - bank-6, top-6
     - fitted, checked again on the same layouts
     - +0.94%
     - -9.1 ps
     - -5.26%
     - -12.8 ps
   * - bank-10, top-9
     - fitted, used by the flow from placement on
     - +3.00%
     - -9.6 ps
     - -6.46%
     - +7.8 ps

Bank-10 and top-9 were built with the fitted values in every stage, so their
figures are the correlation of the flow as handed off. The top's capacitance
is within the 8% by 1.5 points only. The per-net spread stays wide (10th to
90th percentile of 0.77 to 1.37 at the top), so the fit holds for totals and
the worst path, not for each net.

Not checked: the fast corner (the flow uses one set of RC values for both),
and nets under 20 um.
