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

The sign-off figure of run top-9 is in runs/README.rst and the README. The
top's limit of 1.5% is judged at 7.2 mW per SRAM where the specification
states 1.2 mW, which signoff/pending lists. The analysis at 1.2 mW per SRAM
was not repeated on the top-9 layout.
