Top power grid and bumps
========================

The whole sign-off of run top-6 failed only on static IR drop::

    ir drop/VDD 7.8294 % (at most 1.5), 54.8 mV at u_drain.u_fifo.g_data[4].u_sram.u_macro
    ir drop/VSS 11.154 % (at most 1.5), 78.1 mV at u_drain.u_fifo.g_data[1].u_sram.u_macro

That run did not find the bank's own run, so the banks drew nothing. The
sign-off counts each SRAM at its Liberty power in the workload (6.0 mW) plus
the 1.2 mW of the limits file, 7.2 mW in all, and each bank at 62.6 mW, so
the top carries about 350 mW on 0.086 mm2.

Diagnosis
---------

We ran the same static analysis (OpenROAD's ``analyze_power_grid`` on the
layout read back from DEF, with the sign-off's layer resistances, instance
powers and feed points) on the routed top-6 layout, with the banks drawing
their own run's power and each grid variant rebuilt by the grid script. The
segment currents showed the drain SRAMs' current running along the M9 strap
under the nearest bump and then along 0.6 um M8 straps 10.8 um apart, and in
the spine the drop built up between M5 straps and M8 stacks 10.8 um apart.
Rows of logic cells outside the drain saw 10 to 20 mV.

Worst VDD drop of each grid on the top-6 layout, fed from 16 um bumps on 43.2 um:

.. list-table::
   :header-rows: 1

   * - M5 in the spine
     - M8
     - M9
     - SRAM M5
     - SRAMs at 1.2 mW
     - SRAMs at 7.2 mW
   * - 0.12 um on 10.8
     - 0.6 um on 10.8
     - 1.6 um on 21.6
     - 0.12 um
     - 3.39%
     - 7.97%
   * - 0.12 um on 5.4
     - 0.6 um on 5.4
     - 1.6 um on 21.6
     - 0.12 um
     - 1.52%
     -
   * - 0.12 um on 5.4
     - 0.6 um on 2.7
     - 2.0 um on 6.0
     - 0.216 um
     -
     - 1.20%
   * - 0.12 um on 5.4
     - 0.6 um on 5.4
     - 2.0 um on 6.0
     - 0.216 um
     -
     - 1.90%
   * - 0.12 um on 5.4
     - 0.6 um on 10.8
     - 2.0 um on 6.0
     - 0.216 um
     -
     - 3.70%

M8 straps may be at most 0.64 um wide where the M5 to M8 stacks land, because
the stack's M6 pad is as tall as the M8 strap, so the M8 pitch sets how many
M6 tracks the stacks block. With M8 on 2.7 um the stacks took 44% of M6 in
every M5 column of the spine, and the top's global route (run top-8) ended
with 1,652 tracks of overflow, 891 of them on M6. Narrower M8 straps on 2.7 um
(0.3 um, 1.94%) were no better than 0.6 um on 5.4 um. M8 straps over the
SRAMs alone, in the SRAM grid, left the SRAMs' M4 pins without vias.

Fix
---

Run top-9 uses M5 straps every 5.4 um, M8 of 0.6 um every 5.4 um, M9 of
2.0 um every 6.0 um and 0.216 um M5 straps over the drain SRAMs. The bump
array is 16 um pads on 40.5 um a rail, centred on the spine from the north
edge, so both rails have bumps within 25 um of the drain. Its global route
ended with 281 tracks of overflow (261 on M6, near the L2 write pins at the
north edge), and detailed routing with no violation.

Bump pitch
----------

The sign-off of run top-9 (commit 393eaba) read::

    fail drop/VDD: 2.1663 % (at most 1.5), 15.2 mV at u_drain.u_fifo.g_data[0].u_sram.u_macro (124.438, 288.24)
    fail drop/VSS: 1.7284 % (at most 1.5), 12.1 mV at rebuffer17147 (154.548, 300.24)

Both peaks sit at the north end of the spine, 20 to 25 um from the nearest
bump of their rail. The same analysis on the top-9 layout with other bump
arrays (the pitch is that of each rail, and the points under each pad are
generated as ``flow/scu/bump_sources.py`` does):

======================================  ========  ========
bump array                              VDD       VSS
======================================  ========  ========
40.5 um, VDD centred on the spine       2.17%     1.73%
40.5 um, VSS centred on the spine       1.54%     1.85%
36.0 um, VDD centred                    1.76%     1.08%
32.4 um, VDD centred                    1.34%     1.34%
======================================  ========  ========

The first row equals the sign-off's figures. The array is now 32.4 um a rail
(81 VDD and 72 VSS bumps), which leaves 6.9 um between the closest pads of
the two rails. The figures of the run that followed are in :doc:`signoff_run`.

The top's limit of 1.5% is judged at 7.2 mW per SRAM where the specification
states 1.2 mW, which the integration notes state. The analysis at 1.2 mW per
SRAM was not repeated on the top-9 layout.
