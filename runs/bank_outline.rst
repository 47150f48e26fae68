Bank outline and the constraints in the flow
============================================

The first placement of the bank (bank-1) used the outline of the plan,
84.24 x 126.36 um. It held 6,353 um2 of cells and SRAMs, 62% of the core,
before the clock tree, hold buffers and routing repair::

    Design area 6353 um^2 62% utilization.

The plan's 52% is that of the routed bank. We expect the tree, the hold
buffers at the SRAM inputs and on the scan chains, and routing repair to add
about 500 um2, so the routed bank holds about 6,850 um2 and needs 13,170 um2
at 52%. The outline became 93.96 x 140.94 um (1,740 sites by 522 rows, 1.5:1),
and the top grew to 288.684 x 297.54 um (aspect 0.97).

The same run showed a slack of exactly 70.0 ps with no derate in the paths.
The flow rewrites the SDC after synthesis and floorplan, and the rewritten
file has neither the derates nor the case analysis. The make rules now put
the committed SDC back after both steps, and bank-2 timed with 5% and 10%::

    Startpoint: vic_grant (input port clocked by clk_core)
    Endpoint: u_victims.count[5]$_SDFF_PP0_
        560.0  560.0 v input external delay
        823.4   data arrival time
         49.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - area (um2)
     - utilization
     - worst setup slack (ps)
   * - bank-1
     - 84.24 x 126.36
     - 6,353
     - 62%
     - +70.0, without derates
   * - bank-2
     - 93.96 x 140.94
     - 6,365
     - 50%
     - +49.8

The routed area is an estimate until the first routed bank, which must
confirm it before the outline is frozen.
