Clock tree and routing of the bank
==================================

The bank now runs through the clock tree, global and detailed routing, fill
and GDS (``make cts-scu_bank route-scu_bank final-scu_bank``). Each stage took
under a minute on 8 threads. The runs below decided the structure of the
tree and the routing settings.

Delay cells after the first tree
--------------------------------

The first tree (tree-1) met timing after repair, but hold repair added 5,467
delay cells and the area rose from 6,500 to 7,061 um2 (55%). Tracing each
cell to the pin it pads gave:

.. list-table::
   :header-rows: 1

   * - pin padded
     - delay cells
   * - scan input (SI) of a scan flop
     - 3,917
   * - SRAM write data
     - 799
   * - data input (D) of a flop
     - 610
   * - other
     - 141

The chains had been stitched by location before the tree existed, so most
neighbours in a chain sit on different leaves and the hold check spans the
skew of the whole tree::

    134.3  134.3   clock network delay (propagated)
    174.4 v u_victims.g_row[29].mask_q[97]$_DFF_P_/SI
    157.7  157.7   clock network delay (propagated)
     10.0   slack (MET)

The SRAMs, hung on the nearest leaf of the ungated tree through one buffer,
were clocked 60 ps after the registers (283 to 331 ps against 216 to 263 ps
at SS), so their 50 ps input hold needed about 110 ps of delay on every
write data bit. Their address and data paths had 280 ps of setup slack.

Two changes followed, both after the tree is built:

- The chains keep their flops and their ends, but each chain is regrouped
  by the leaf net that clocks its flops (``flow/common/scan_reorder.tcl``).
  Chain 0, for example, now crosses 124 leaf nets in 1,185 flops.
- Each SRAM gets a buffer of its own, fed from the net of the ungated tree
  whose arrival brings the SRAM clock ``SRAM_CLOCK_LEAD`` (40 ps) ahead of
  the registers' mean. The SRAMs now see the clock at 177 to 201 ps, with
  the registers' mean at 240 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - delay cells
     - area (um2)
     - setup, SS (ps)
     - hold, FF (ps)
   * - tree-1
     - SRAMs behind a leaf buffer, chains by location
     - 5,467
     - 7,061 (55%)
     - +71.5
     - +10.0
   * - tree-2
     - chains by leaf, SRAMs 40 ps early
     - 1,020
     - 6,740 (53%)
     - +73.3
     - +10.0

SRAM pins off the M4 tracks
---------------------------

The first global route stopped before it began::

    [ERROR DRT-0073] No access point for u_data.g_sram\[0\].u_sram.u_macro/rdata_out[0]
    (fakeregfile_64x64). 1300 pins have none

The SRAM pins lie on the M4 tracks (pitch 0.048 um from the die origin) only
if the SRAM's lower edge does too, and the macro script had snapped the
SRAMs to the 0.27 um rows. The lower edges now sit on a 2.16 um grid, which
fits both, and the column of four stands at a pitch of 28.08 um. The placed
slack moved from +119.4 to +103.0 ps with the new positions.

Overflow and the routing capacity
---------------------------------

With the platform's adjustment of 0.25, global routing ended with 49 tracks
over the adjusted capacity on 48 gcell edges, all horizontal and near the
middle of the bank where the feedthrough from the SRAM column crosses the
logic. Detailed routing still ended clean. An adjustment of 0.15, set in the
floorplan, left 2 edges over. Set to 0.10 in the floorplan it left none, but
the placer reads the same capacity and packed the logic differently: slack
after the tree fell from +74.2 to +30.9 ps. The adjustment of 0.10 is now
set just before global routing, so placement is unchanged, and the route
ends with no overflow::

    Total          1687681        532933           31.58%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (70.7, 99.2) (73.0, 101.5) um: 113% of what
    detailed routing can fill; 0.9% of the die is above 100%.

Detailed routing went from 1,913 markers in its first pass to none in the
fifth.

Reference clock pin at global routing
-------------------------------------

The flow reads the constraints before it estimates any wire. Without wires
``at_mean_arrival`` picked a reference register at 296.8 ps, against a mean
of about 245 ps once wires were estimated, which gave every input 50 ps less
setup time and 50 ps more hold time than the budget. The later stages now
read ``flow/common/tree_constraints.tcl``, which estimates placed wires
before it sources the committed constraints.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - hold, FF (ps)
     - area (um2)
   * - detailed placement (ideal clock)
     - +103.0
     - +16.7
     - 6,498 (51%)
   * - after the tree and its repair
     - +71.4
     - +10.1
     - 6,699 (53%)
   * - global route
     - +44.3
     - +12.1
     - 6,753 (53%)
   * - final, extracted
     - +72.3
     - +10.1
     - 6,753 (53%)

Hold repair after the tree left 856 delay cells, most of them on input port
paths, whose budget starts at the mean clock arrival with a minimum delay of
0, and on the scan inputs between leaf groups. The figures at the final stage
come from the flow's own extraction with both corners loaded. Paths through
the SRAMs rest on its typical-only view and are estimates.
