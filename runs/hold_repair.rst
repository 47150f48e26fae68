Hold repair
===========

Release 1.1's top held 797 cells from hold repair after the tree and 4,226
after global routing, among 56,546 placed cells. The bank held 1,218. Seven
of them lay on the top's worst estimated setup path, from the south-west
bank's victim data into a drain SRAM's write data, whose extracted hold
slack at FF was +177.4 ps. This record gives the cause and the change in
the common scripts (``flow/common/hold_repair.tcl``, ``post_tree.tcl`` and
``post_global_route.tcl``, the setting in tools/), and compares the release
runs before and after it.

What the repair on global routes did
------------------------------------

The flow's stage of global routing ran one repair for setup and hold at
once, on the global routes' estimate, with the delay cells barred (they are
freed only for hold repair after the tree). Top-29's route log::

    repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
    [INFO RSZ-0046] Found 237 endpoints with hold violations.
    Iteration | Resized | Buffers | ... |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 | ... |  -1.157 |  -2.293 | u_passthrough.north_q\[167\]$_DFF_P_/D
            7 |      63 |    1138 | ... |   4.405 |   0.000 | u_csr_cfg.address\[1\]$_DFF_P_/D
           23 |     521 |    3413 | ... |   4.405 |   0.000 | u_csr_cfg.address\[1\]$_DFF_P_/D
        final |     521 |    3429 | ... |  11.312 |   0.000 | u_csr_cfg.write_data\[2\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 3429 hold buffers.

The repair was run again on top-29's database after the tree, with the
same estimate, and each new cell was followed to the registers or macro
pins that it feeds. Three things added up:

- Padding. Only 457 of the 3,429 buffers fed one of the 238 ends under the
  10 ps margin. The other 2,972 went to 1,985 ends that already met it
  (1,115 on 263 drain SRAM write-data pins, 317 on the intake's second
  entry, 353 on pass-through registers). The layout tool's hold repair also
  pads ends that meet the margin narrowly, unless it is given its option
  that keeps it to the ends that miss (tools/README.rst). The five cells
  that this repair put on the victim-data path were of this kind: their
  end, ``wdata_in[51]`` of the fourth data SRAM, was not under the margin.
  The other two on that path came from the tree's hold repair.
- Buffers only. With the delay cells barred, every cell was a BUFx3 (2,543)
  or a BUFx4 (886), 5 to 16 ps each at FF, and 513 chains of two to seven of
  them were built.
- A second estimate. The tree's hold repair had left every end at 10.1 ps
  or more on the placement estimate (single values per micron). The global
  routes' estimate, which then took the kit's layer values, read the short
  paths faster: 240 ends fell under the margin, 131 of them the pass-through
  registers behind ``rret_in``.

The pass-through registers led the list because their inputs have the least
in hand. A port's hold delay is 0 at the mean clock arrival, and these
registers' clocks come about 30 ps after the mean at FF (the late-leaf
limit of the tree is judged at SS). The same path at three stages::

    rret_in[167] -> input146 (BUFx4) -> u_passthrough.north_q[167]/D, at FF
                              data    register clock   hold slack
    after the tree, placement 52.9 ps  +30.5 ps late    +12.5 ps
    global routes, kit values 42.1 ps  +33.3 ps late    -1.2 ps
    extracted (top-29)        about 50  +28.9 ps late   (two hold buffers added)

The clocks were final at both stages: the drain SRAMs are hung on the tree
and the late leaves are moved before the tree's hold repair. On the path
above the register's clock moved by 2.8 ps between the two estimates and
the data by 10.8 ps, so the difference lay in the data estimate.

Change
------

- The flow's own repair at global routing is turned off
  (``SKIP_INCREMENTAL_REPAIR``) and done in ``post_global_route.tcl`` as
  after the tree: design repair, setup repair, then hold repair alone with
  the delay cells freed, each followed by an incremental global route.
- Every hold repair, after the tree and on global routes, keeps to the ends
  that miss the 10 ps margin. The layout tool's option for it is set in
  ``tools/repair_settings.tcl``.
- The global routes' estimate takes the project's layer table (record
  "Layer RC correlation"), from the same fit as the single values of the
  stages before it. Top-32 still had 163 ends under the margin on its
  global routes, against 237 on top-29, so the two estimates still differ.

On top-29's database after the tree, the same estimate and margin, the
repair on global routes put in 3,429 buffers as before; setup first and
then hold with the delay cells and without padding put in 223 cells, with
the same setup slack (+42.2 ps) and hold at +10.1 ps.

Results
-------

Release 1.1 built bank-14 and top-29, release 1.2 bank-18 and top-33
(record "Release 1.2"). The cell counts by stage are read from the flow's
logs, the rest from the sign-off runs and the project's checks of the
release runs. The counts after the tree include the hold cells that the
setup repair puts in where its own moves cost hold.

.. list-table::
   :header-rows: 1

   * -
     - bank, 1.1
     - bank, 1.2
     - top, 1.1
     - top, 1.2
   * - hold cells after the tree
     - 695
     - 821
     - 797
     - 724
   * - hold cells on global routes
     - 523
     - 70
     - 3,429
     - 163
   * - ends under the margin in the hold repair on global routes
     - 74
     - 55
     - 237
     - 163
   * - cells named by hold repair in the routed netlist
     - 1,218
     - 891
     - 4,226
     - 887
   * - placed cells
     - 25,035
     - 24,782
     - 56,546
     - 53,699
   * - standard-cell area
     - 4,826.8 um2
     - 4,811.4 um2
     - 7,036.9 um2
     - 6,772.7 um2
   * - power of the workload (estimate)
     - 62.45 mW
     - 62.46 mW
     - 350.52 mW
     - 349.55 mW
   * - setup slack at SS, sign-off
     - +56.1 ps
     - +71.0 ps
     - +86.8 ps
     - +92.7 ps
   * - hold slack at FF, sign-off
     - +10.2 ps
     - +4.3 ps
     - +10.2 ps
     - +7.1 ps
   * - hold slack at FF, flat check, both modes
     -
     -
     - +10.80 ps
     - +6.46 ps
   * - setup slack after placement, after the tree
     - +120.1, +48.8 ps
     - +106.6, +41.0 ps
     - +134.1, +61.3 ps
     - +142.3, +67.1 ps

Not checked
-----------

The hold margin stays 10 ps. Without the padding the extracted hold comes
closer to 0 than before, because nothing now keeps more than the margin on
the global routes' estimate, and the extraction reads some short paths
slower and some faster than that estimate. On top-33 the flow's extraction
reads the worst port paths (``rret_in`` into the pass-through registers)
+1.5 ps at FF, 8.7 ps under the estimate's worst. That difference was not
followed path by path. The sign-off's and the flat check's hold figures are
in the table.
