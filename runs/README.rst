Runs
====

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on cells
and nets, 10% on the SRAMs and 28 ps of setup uncertainty. Runs that stop
after detailed placement are timed on placement parasitics and ideal clocks,
so their hold is shown only for reference. Routed runs show hold at the fast
corner (FF) on propagated clocks, and their final figures come from the
flow's own extraction, which from bank-19 and top-34 on equals the
sign-off's. Area is that of cells and macros, and at the top it
includes the four banks. Figures that rest on the SRAM's typical-only view or
on the placed bank's views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst setup slack (ps)
     - hold, ideal clock (ps)
     - overflow
     - DRC
     - area (um2)
   * - bank-1
     - scu_bank
     - detailed placement
     - 0
     - 0
     - +70.0 (no derates)
     - +4.7
     - not run
     - not run
     - 6,353 (62%)
   * - bank-2
     - scu_bank
     - detailed placement
     - 0
     - 0
     - +49.8
     - +20.8
     - not run
     - not run
     - 6,365 (50%)
   * - bank-3
     - scu_bank
     - detailed placement
     - 0
     - 0
     - +78.5
     - +38.7
     - not run
     - not run
     - 6,502 (51%)
   * - bank-4
     - scu_bank
     - detailed placement
     - 0
     - 0
     - +119.4
     - +17.5
     - not run
     - not run
     - 6,451 (51%)
   * - bank-5
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +72.3 (extracted; +71.4 after the tree)
     - +10.1 (FF)
     - 0
     - 0 (router)
     - 6,753 (53%)
   * - bank-6
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +73.9 (extracted; sign-off +69.5)
     - +10.4 (FF; sign-off +9.1)
     - 0
     - 0 (router)
     - 6,787 (53%)
   * - top-1
     - scu
     - detailed placement
     - -620.9
     - -236,674
     - -620.9
     - -2.3
     - not run
     - not run
     - 62,639
   * - top-2
     - scu
     - detailed placement
     - -161.4
     - -7,969
     - -161.4
     - -8.7
     - not run
     - not run
     - 62,259
   * - top-3
     - scu
     - detailed placement
     - -20.9
     - -381
     - -20.9
     - -8.2
     - not run
     - not run
     - 62,177
   * - top-4
     - scu
     - detailed placement
     - 0
     - 0
     - +32.1
     - -1.4
     - not run
     - not run
     - 62,114
   * - top-5
     - scu
     - detailed placement
     - 0
     - 0
     - +45.0
     - -8.8
     - not run
     - not run
     - 62,351
   * - top-6
     - scu
     - routed, GDS
     - 0
     - 0
     - +23.9 (extracted; sign-off +34.4)
     - +9.7 (FF; sign-off +9.6)
     - 42 before repair
     - 0 (router)
     - 62,467

   * - bank-7
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +56.4 (flow extraction; +78.2 placed, +44.9 after the tree)
     - +10.0 (FF)
     - not kept
     - 0 (router)
     - 6,754 (51%)
   * - bank-8
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +53.3 (flow extraction; +72.3 placed, +53.5 after the tree)
     - +10.0 (FF)
     - not kept
     - 0 (router)
     - not kept
   * - bank-9
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +67.1 (flow extraction; +57.2 placed, +68.0 after the tree)
     - +10.0 (FF)
     - not kept
     - 0 (router)
     - not kept
   * - bank-10
     - scu_bank
     - routed, GDS, whole sign-off
     - 0
     - 0
     - +70.2 (flow extraction; +114.7 placed, +37.3 after the tree; sign-off +70.2)
     - +10.0 (FF; sign-off +9.3)
     - 0
     - 0 (router, sign-off)
     - 6,800 (51%)
   * - bank-11
     - scu_bank
     - routed, GDS, withdrawn
     - 0
     - 0
     - +5.5 (flow extraction; +46.2 placed, +4.7 after the tree)
     - +10.0 (FF)
     - not kept
     - 0 (router)
     - not kept
   * - top-7
     - scu
     - global placement, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-8
     - scu
     - global route, stopped
     - 0
     - 0
     - +56.2 after the tree (+53.3 placed)
     - +10.0 (FF)
     - 1,652 (891 on M6)
     - not run
     - not kept
   * - top-9
     - scu
     - routed, GDS
     - 0
     - 0
     - +35.4 (flow extraction; +54.6 placed, +37.8 after the tree)
     - +10.8 (FF)
     - 281 (261 on M6)
     - 0 (router)
     - 65,439
   * - bank-12
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +100.5 placed, +29.2 after the tree (estimates in every stage)
     - -
     - 0
     - not kept
     - -
   * - bank-13
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +68.0 placed, +47.3 after the tree, +52.9 global route (reset registered)
     - +12.1 (FF, global route)
     - 0
     - not kept
     - 6,765 (51%)
   * - bank-14
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +57.2 (flow extraction; +120.1 placed, +48.8 after the tree)
     - +11.3 (FF)
     - 0
     - 0 (router)
     - 6,763 (51%)
   * - top-14
     - scu
     - clock tree
     - 0
     - 0
     - +121.2 placed, +43.8 after the tree (raw-lane intake, compare with the leader's line)
     - -
     - 13 (scratch global route)
     - not run
     - -
   * - top-15
     - scu
     - routed, GDS
     - 0
     - 0
     - +47.2 (flow extraction; +133.9 placed, +41.6 after the tree)
     - -
     - 20
     - not kept
     - -
   * - top-16
     - scu
     - routed, GDS
     - 0
     - 0
     - +40.1 (flow extraction; +72.7 placed, +34.5 after the tree)
     - -
     - 6 (3 on M6)
     - not kept
     - -
   * - top-17
     - scu
     - routed, GDS
     - 0
     - 0
     - +72.9 (flow extraction; +129.7 placed, +49.7 after the tree; pairwise compares)
     - -
     - 31 (23 on M6)
     - 0 (router)
     - -
   * - top-18
     - scu
     - routed, GDS
     - 0
     - 0
     - +55.3 (flow extraction; +134.0 placed, +55.5 after the tree)
     - -
     - 15 (13 on M6)
     - 0 (router)
     - 65,049
   * - top-19
     - scu
     - routed, GDS
     - 0
     - 0
     - +63.3 (flow extraction; +134.0 placed, +67.3 after the tree)
     - +10.3 (FF)
     - 1 (on M6)
     - not kept
     - -
   * - top-20
     - scu
     - routed, GDS
     - 0
     - 0
     - +54.6 (flow extraction; +133.9 placed, +58.0 after the tree)
     - +10.2 (FF)
     - 1 (vertical)
     - 0 (router)
     - 64,922
   * - top-21
     - scu
     - routed, GDS
     - 0
     - 0
     - +54.9 (flow extraction; +140.0 placed, +65.6 after the tree)
     - +8.9 (FF)
     - 1 (vertical)
     - 0 (router)
     - 65,026
   * - bank-15
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +51.2 (flow extraction; +109.7 placed, +63.2 after the tree; estimate from extraction rules)
     - +9.0 (FF)
     - 1
     - 0 (router)
     - 6,801 (51%)
   * - top-22
     - scu
     - routed, GDS
     - 0
     - 0
     - +68.1 (flow extraction; +120.6 placed, +53.0 after the tree; estimate from extraction rules)
     - +9.2 (FF)
     - 7
     - 0 (router)
     - 64,391
   * - top-23
     - scu
     - routed, GDS
     - 0
     - 0
     - not kept (M5 straps centred in the spine)
     - -
     - 4
     - not kept
     - -
   * - top-24
     - scu
     - routed, GDS
     - 0
     - 0
     - +70.2 (flow extraction; M5 straps beside the spine edges left out)
     - -
     - 3
     - not kept
     - 64,781
   * - top-25
     - scu
     - global route, failed
     - -
     - -
     - - (soft blockage in front of the banks' inner edges)
     - -
     - 1,361
     - not run
     - -
   * - top-26
     - scu
     - global route, failed
     - -
     - -
     - +126.3 placed (placement density 0.35)
     - -
     - 2,315
     - not run
     - -
   * - top-27
     - scu
     - global route
     - 0
     - 0
     - +133.8 placed, +48.7 after the tree (placement density 0.40)
     - -
     - 573
     - not run
     - -
   * - top-28
     - scu
     - routed, GDS
     - 0
     - 0
     - +58.7 (flow extraction; +141.5 placed, +24.3 after the tree; east margin 3.46 um)
     - +11.4 (FF)
     - 3
     - not kept
     - -
   * - top-29
     - scu
     - routed, GDS
     - 0
     - 0
     - +75.5 (flow extraction; +134.1 placed, +61.3 after the tree)
     - +10.8 (FF)
     - 0
     - 0 (router)
     - 64,844
   * - bank-16
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +58.0 (flow extraction; +120.1 placed, +74.3 after the tree; hold repair apart, kit's layer values on global routes)
     - +4.4 (FF)
     - 0
     - 0 (router)
     - 6,720 (50%)
   * - top-30
     - scu
     - routed, GDS
     - 0
     - 0
     - +61.1 (flow extraction; +137.8 placed, +61.2 after the tree; as bank-16)
     - +0.5 (FF)
     - 3
     - 0 (router)
     - 64,568
   * - bank-17
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +85.5 (flow extraction; +112.9 placed, +47.2 after the tree; layer table fitted to drawn wires)
     - +4.8 (FF)
     - 1
     - 0 (router)
     - 6,718 (50%)
   * - top-31
     - scu
     - routed, GDS
     - 0
     - 0
     - +91.5 (flow extraction; +40.2 placed, +39.0 after the tree; as bank-17)
     - -0.9 (FF)
     - 2
     - 0 (router)
     - 64,573
   * - bank-18
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +66.8 (flow extraction; +106.6 placed, +41.0 after the tree; layer table fitted to global routes)
     - +5.9 (FF)
     - 0
     - 0 (router)
     - 6,747 (51%)
   * - top-32
     - scu
     - routed, GDS
     - 0
     - 0
     - +83.3 (flow extraction; +142.3 placed, +67.1 after the tree; as bank-18)
     - +1.5 (FF)
     - 0
     - 3 (router)
     - 64,580
   * - top-33
     - scu
     - routed, GDS
     - 0
     - 0
     - +83.3 (flow extraction; top-32 with the router's last markers mended)
     - +1.5 (FF)
     - 0
     - 0 (router)
     - 64,580
   * - bank-19
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +48.8 (sign-off extraction; +142.5 placed, +42.0 after the tree; refitted table)
     - +6.0 (FF)
     - 0
     - 0 (router)
     - 6,731 (50%)
   * - top-34
     - scu
     - routed, GDS
     - 0
     - 0
     - +48.1 (sign-off extraction; +135.8 placed, +53.1 after the tree; as bank-19)
     - +3.0 (FF)
     - 0
     - 0 (router)
     - 64,521
   * - bank-20
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +55.4 (sign-off extraction; +142.5 placed, +42.0 after the tree; M2 and M3 held back)
     - +3.0 (FF)
     - 2
     - 0 (router)
     - 6,737 (50%)
   * - top-35
     - scu
     - routed, GDS
     - 0
     - 0
     - +87.5 (sign-off extraction; +144.6 placed, +68.7 after the tree; as bank-20)
     - +1.0 (FF)
     - 115
     - 0 (router)
     - 64,499
   * - bank-21
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +59.1 (sign-off extraction; +142.5 placed, +42.0 after the tree; M2 to M4 held back more)
     - +2.1 (FF)
     - 20
     - 0 (router)
     - 6,741 (51%)
   * - top-36
     - scu
     - routed, GDS
     - 0
     - 0
     - +59.8 (sign-off extraction; +131.1 placed, +65.2 after the tree; as bank-21)
     - +7.1 (FF)
     - 3,364
     - 0 (router)
     - 64,544
   * - top-37
     - scu
     - routed, GDS
     - 0
     - 0
     - +87.8 (sign-off extraction; +135.8 placed, +23.8 after the tree; top-34's placement, tree on M5 0.2% lower)
     - +1.5 (FF)
     - 0
     - 0 (router)
     - 64,501
   * - top-38
     - scu
     - routed, GDS
     - 0
     - 0
     - +90.2 (sign-off extraction; +135.8 placed, +20.7 after the tree; top-34's placement, tree on the clock nets' values)
     - +3.8 (FF)
     - 3
     - 0 (router)
     - 64,562
   * - eco-1
     - scu, ECO on top-34
     - routed, no repair
     - -977.4
     - -47,062.7
     - -977.4 (flow extraction; cones spread at 0.2)
     - +3.2 (FF)
     - not read
     - 0 (router)
     - not read
   * - eco-2
     - scu, ECO on top-34
     - routed, GDS
     - -9.2
     - -9.2
     - -9.2 (flow extraction; repair on the placement only)
     - +3.2 (FF)
     - not read
     - 0 (router)
     - 64,591
   * - eco-3
     - scu, ECO on top-34
     - routed, GDS
     - 0
     - 0
     - +45.4 (flow extraction; repair on the placement and on global routes)
     - +3.2 (FF)
     - not read
     - 0 (router)
     - not read
   * - eco-4
     - scu, ECO on top-34
     - routed, GDS
     - 0
     - 0
     - +54.1 (sign-off extraction; as eco-3 without don't-use cells, start cells locked)
     - +3.0 (FF)
     - not read
     - 0 (router)
     - 64,625
   * - eco-5
     - scu, ECO on top-34
     - routed
     - not read
     - not read
     - not timed (patch points on the group bits, 1,455 cells)
     - not read
     - 5,451
     - 29,729 (router)
     - not read
   * - eco-6
     - scu, ECO on top-34
     - routed, GDS
     - 0
     - 0
     - +32.1 (flow extraction; 26 patch points, 44 cells, router free)
     - +3.0 (FF)
     - none left
     - 0 (router)
     - not read
   * - eco-7
     - scu, ECO on top-34
     - routed, GDS
     - 0
     - 0
     - +19.0 (flow extraction; other wires held, nets over new cells routed)
     - +3.0 (FF)
     - none left
     - 0 (own check on a scratch copy)
     - not read
   * - eco-8
     - scu, ECO on top-34
     - routed, GDS
     - 0
     - 0
     - +18.0 (flow extraction; only nets over new pins routed)
     - +3.1 (FF)
     - none left
     - not read
     - not read
   * - eco-9
     - scu, ECO on top-34
     - routed, GDS
     - 0
     - 0
     - +30.3 (sign-off extraction; two-input gates at the points, 56 cells)
     - +3.0 (FF)
     - none left
     - 0 (own check)
     - not read
   * - eco-10
     - scu, ECO on top-34
     - routed, GDS
     - 0
     - 0
     - +33.6 (sign-off extraction; buffered copies of reused values)
     - +3.0 (FF)
     - none left
     - 0 (own check)
     - 64,526
   * - bank-22
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +59.4 (flow extraction; 51 spare clusters, sign-off stopped on the tie net's name)
     - +5.9 (FF)
     - not kept
     - 0 (router)
     - 6,831 (51%)
   * - top-39
     - scu
     - routed, GDS
     - 0
     - 0
     - +62.6 (flow extraction; 66 spare clusters on bank-22)
     - +7.4 (FF)
     - not kept
     - 0 (router)
     - 64,635
   * - bank-23
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +49.7 (sign-off extraction; +139.1 placed, +60.5 after the tree; 44 spare clusters)
     - +6.3 (FF)
     - 0
     - 0 (router)
     - 6,773 (51%)
   * - top-40
     - scu
     - routed, GDS
     - 0
     - 0
     - +71.4 (sign-off extraction; +125.4 placed, +59.6 after the tree; 60 spare clusters)
     - +4.7 (FF)
     - 3
     - 0 (router)
     - 64,847
   * - eco-11
     - scu, ECO on top-40
     - routed, GDS
     - 0
     - 0
     - +24.0 (flow extraction; 30 points, 64 cells)
     - +2.6 (FF)
     - none left
     - 0 (own check)
     - 64,853
   * - meco-1
     - scu, spares of top-39
     - routed, GDS
     - -114.5
     - -906.5
     - -114.5 (flow extraction; hold bit unbuffered)
     - +8.3 (FF)
     - none left
     - 0 (own check)
     - 64,635
   * - meco-2
     - scu, spares of top-39
     - routed, GDS
     - -28.0
     - -28.0
     - -28.0 (flow extraction; hold bit buffered)
     - +8.3 (FF)
     - none left
     - 0 (own check)
     - 64,635
   * - meco-3
     - scu, spares of top-39
     - routed, GDS
     - 0
     - 0
     - +37.5 (flow extraction; tightest events nearest)
     - +8.3 (FF)
     - none left
     - 0 (own check)
     - 64,635
   * - meco-4
     - scu, spares of top-40
     - routed, GDS
     - -26.0
     - -68.0
     - -26.0 (flow extraction; as meco-3)
     - +5.0 (FF)
     - none left
     - 0 (own check)
     - 64,847
   * - meco-5
     - scu, spares of top-40
     - routed, GDS
     - -15.4
     - -15.4
     - -15.4 (flow extraction; tight events on the unbuffered bit)
     - +5.0 (FF)
     - none left
     - 0 (own check)
     - 64,847
   * - meco-6
     - scu, spares of top-40
     - routed, GDS
     - -14.0
     - -27.7
     - -14.0 (flow extraction; the same under 250 ps)
     - +5.0 (FF)
     - none left
     - 0 (own check)
     - 64,847
   * - meco-7
     - scu, spares of top-40
     - routed, GDS
     - 0
     - 0
     - +12.1 (flow extraction; the others on the buffered inverse, M2 to M4)
     - +5.0 (FF)
     - none left
     - 0 (own check)
     - 64,847
   * - meco-8
     - scu, spares of top-40
     - routed, GDS
     - 0
     - 0
     - +14.1 (flow extraction; routed on M2 to M6; slew 387 ps at a far AOI22)
     - +3.6 (FF)
     - none left
     - 0 (own check)
     - 64,847
   * - meco-9
     - scu, spares of top-40
     - routed, GDS
     - 0
     - 0
     - +17.3 (flow extraction; weak gates through a buffer; slew 348 ps on the register's select)
     - +3.5 (FF)
     - none left
     - 0 (own check)
     - 64,847
   * - meco-10
     - scu, spares of top-40
     - routed, GDS
     - 0
     - 0
     - +17.0 (flow extraction; buffered copies preferred)
     - +3.6 (FF)
     - none left
     - 0 (own check)
     - 64,847
   * - bank-24
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +36.7 (flow extraction; +141.1 placed, +64.0 after the tree; 45 spare clusters)
     - +4.3 (FF)
     - 0
     - 0 (router)
     - 6,761 (51%)
   * - top-41
     - scu
     - routed, GDS
     - 0
     - 0
     - +95.9 (flow extraction; +134.3 placed, +52.4 after the tree; a register 67.1 um from the spares)
     - +3.5 (FF)
     - not recorded
     - 0 (router)
     - not recorded
   * - top-42
     - scu
     - routed, GDS
     - 0
     - 0
     - +68.0 (flow extraction; spares beside registers out of reach)
     - +5.2 (FF)
     - not recorded
     - 0 (router)
     - not recorded
   * - top-43
     - scu
     - routed, GDS
     - 0
     - 0
     - +57.0 (flow extraction; such spares in soft blockages too)
     - +1.7 (FF)
     - not recorded
     - 0 (router)
     - not recorded
   * - top-44
     - scu
     - routed, GDS
     - 0
     - 0
     - +66.5 (flow extraction; +118.7 placed, +45.7 after the tree; spares beyond one pitch)
     - +4.6 (FF)
     - not recorded
     - 0 (router)
     - not recorded
   * - top-45
     - scu
     - routed, GDS
     - 0
     - 0
     - +67.1 (flow extraction; +118.7 placed, +38.7 after the tree; idle tree buffers removed)
     - +3.5 (FF)
     - 1
     - 0 (router)
     - 64,591
   * - eco-12
     - scu, ECO on top-41
     - routed, GDS
     - 0
     - 0
     - +32.6 (flow extraction; 66 gates with a merged point)
     - +5.4 (FF)
     - none left
     - 0 (own check)
     - not recorded
   * - eco-13
     - scu, ECO on top-44
     - routed, GDS
     - 0
     - 0
     - +54.4 (flow extraction; 52 gates, read-back at its carrier pin)
     - +1.2 (FF)
     - none left
     - 0 (own check)
     - not recorded
   * - eco-14
     - scu, ECO on top-45
     - routed, GDS
     - 0
     - 0
     - +40.3 (flow extraction; 53 gates)
     - +0.4 (FF)
     - none left
     - 0 (own check)
     - 64,597
   * - meco-11
     - scu, spares of top-41
     - routed, GDS
     - -1.6
     - not recorded
     - -1.6 (flow extraction; release 2.0's plan)
     - +3.0 (FF)
     - none left
     - 0 (own check)
     - not recorded
   * - meco-12
     - scu, spares of top-41
     - routed, GDS
     - 0
     - 0
     - +20.9 (flow extraction; tight events under 225 ps)
     - +3.0 (FF)
     - none left
     - 0 (own check)
     - not recorded
   * - meco-13
     - scu, spares of top-44
     - routed, GDS
     - -45.2
     - not recorded
     - -45.2 (flow extraction; as meco-12)
     - +4.6 (FF)
     - none left
     - 0 (own check)
     - not recorded
   * - meco-14
     - scu, spares of top-44
     - routed, GDS
     - -61.3
     - not recorded
     - -61.3 (flow extraction; events under 150 ps on the flop's output)
     - +4.6 (FF)
     - none left
     - 0 (own check)
     - not recorded
   * - meco-15
     - scu, spares of top-44
     - routed, GDS
     - 0
     - 0
     - +9.1 (flow extraction; the flop chosen by clock arrival)
     - +4.6 (FF)
     - none left
     - 0 (own check)
     - not recorded
   * - meco-16
     - scu, spares of top-45
     - routed, GDS
     - 0
     - 0
     - +27.6 (flow extraction; a scan chain through a hold gate)
     - +3.5 (FF)
     - none left
     - 0 (own check)
     - 64,591
   * - meco-17
     - scu, spares of top-45
     - routed, GDS
     - 0
     - 0
     - +28.1 (flow extraction)
     - +3.5 (FF)
     - none left
     - 0 (own check)
     - 64,591
   * - bank-25
     - scu_bank
     - routed, GDS
     - 0
     - 0
     - +51.9 (flow extraction; +141.1 placed, +66.9 after the tree; SRAM clock buffers over the strap pairs)
     - +4.2 (FF)
     - 1
     - 0 (router)
     - 6,770 (51%)
   * - top-46
     - scu
     - routed, GDS
     - 0
     - 0
     - +60.0 (flow extraction; +109.7 placed, +51.2 after the tree; bank-25's views)
     - +2.7 (FF)
     - 1
     - 0 (router)
     - 64,564
   * - eco-15
     - scu, ECO on top-46
     - edited, proof undecided
     - not recorded
     - not recorded
     - not recorded (402 cells added and 76 removed, 19 register pins copied)
     - not recorded
     - not reached
     - not reached
     - not recorded
   * - eco-16
     - scu, ECO on top-46
     - edited, proof undecided
     - not recorded
     - not recorded
     - not recorded (80 gates with the pop and covering points, wrong on held-out vectors)
     - not recorded
     - not reached
     - not reached
     - not recorded
   * - eco-17
     - scu, ECO on top-46
     - routed, GDS
     - 0
     - 0
     - +14.9 (flow extraction; 85 gates)
     - -1.2 (FF)
     - none left
     - 0 (own check)
     - 64,572
   * - eco-18
     - scu, ECO on top-46
     - routed, GDS
     - 0
     - 0
     - +19.4 (flow extraction; new cells off the clock wires)
     - +3.3 (FF)
     - none left
     - 0 (own check)
     - 64,572
   * - eco-19
     - scu, ECO on top-46
     - routed, GDS
     - 0
     - 0
     - +38.5 (flow extraction; repair on the start nets that new cells read)
     - +2.4 (FF)
     - none left
     - 0 (own check)
     - not recorded
   * - eco-20
     - scu, ECO on top-46
     - routed, GDS
     - 0
     - 0
     - +40.3 (flow extraction; fill out beside those nets' drivers)
     - +2.7 (FF)
     - none left
     - 0 (own check)
     - not recorded
   * - meco-18
     - scu, spares of top-46
     - edited, proof failed
     - not recorded
     - not recorded
     - not recorded (read-back without the access)
     - not recorded
     - not reached
     - not reached
     - 64,564
   * - meco-20
     - scu, spares of top-46
     - routed, GDS
     - -7.3
     - -7.3
     - -7.3 (flow extraction; read-back with the access)
     - +3.1 (FF)
     - none left
     - 0 (own check)
     - 64,564
   * - meco-21
     - scu, spares of top-46
     - routed, GDS
     - -15.8
     - -34.7
     - -15.8 (flow extraction; an OR2 and an inverter of its own for the half-warp event)
     - +3.1 (FF)
     - none left
     - 0 (own check)
     - 64,564
   * - meco-22
     - scu, spares of top-46
     - routed, GDS
     - -59.8
     - -359.5
     - -59.8 (flow extraction; own inverters for the events under 125 ps)
     - +3.1 (FF)
     - none left
     - 0 (own check)
     - 64,564
   * - meco-24
     - scu, spares of top-46
     - routed, GDS
     - -51.0
     - not recorded
     - -51.0 (flow extraction; tight events' inverters on the buffered inverse)
     - +3.1 (FF)
     - none left
     - 0 (own check)
     - 64,564
   * - meco-25
     - scu, spares of top-46
     - routed, GDS
     - -49.1
     - not recorded
     - -49.1 (flow extraction; the buffered hold bit outside the flop's cluster)
     - +3.1 (FF)
     - none left
     - 0 (own check)
     - 64,564
   * - meco-27
     - scu, spares of top-46
     - routed, GDS
     - -7.2
     - -7.2
     - -7.2 (flow extraction; OR2 reach, buffered inverse in any cluster)
     - +3.1 (FF)
     - none left
     - 0 (own check)
     - 64,564
   * - meco-28
     - scu, spares of top-46
     - routed, GDS
     - -25.0
     - not recorded
     - -25.0 (flow extraction; as meco-27 with meco-21's half-warp gate)
     - +3.1 (FF)
     - none left
     - 0 (own check)
     - 64,564
   * - meco-30
     - scu, spares of top-46
     - routed, GDS
     - -4.4
     - not recorded
     - -4.4 (flow extraction; the half-warp event at the flop's cluster's OR2)
     - +3.1 (FF)
     - none left
     - 0 (own check)
     - 64,564
   * - meco-31
     - scu, spares of top-46
     - routed, GDS
     - 0
     - 0
     - +2.6 (flow extraction; tight events in the flop's own cluster first)
     - +3.1 (FF)
     - none left
     - 0 (own check)
     - 64,564
   * - meco-32
     - scu, spares of top-46
     - routed, GDS
     - 0
     - 0
     - +2.6 (flow extraction; meco-31 without the NAND2 recipe)
     - +3.1 (FF)
     - none left
     - 0 (own check)
     - 64,564

The records are :doc:`bank_outline`, :doc:`top_intake_buffers`,
:doc:`delay_cells_in_repair`, :doc:`bank_routing`,
:doc:`intake_compare_split`, :doc:`scan_enable_tree`, :doc:`top_routing`
and :doc:`bank_signoff` for the first full pass, and :doc:`rc_correlation`,
:doc:`stage_margins`, :doc:`top_power_grid` and :doc:`signoff_run` for runs
bank-7 to bank-10 and top-7 to top-9, and :doc:`top_intake_change`,
:doc:`top_global_route`, :doc:`release_run`, :doc:`release_1_1`,
:doc:`hold_repair`, :doc:`release_1_2` and :doc:`release_1_3` for the later
runs, :doc:`eco_trial` for the first runs of the single-lane ECO,
:doc:`single_lane_eco` for its release run in release 1.4, and
:doc:`single_lane_patch` for its patch of release 1.5, whose release run is
:doc:`release_1_5`, and :doc:`top_tree_trace` traces the growth of the
top's clock insertion from release 1.2 to 1.3, :doc:`spare_cells` the
layouts with spare cells of release 2.0, :doc:`count_hold_eco` the
metal-only ECO on them, :doc:`register_port_resets` the mended register
port with the top laid out again and both revisions made again on it,
:doc:`bank_drop_top_46` the bank's drop at its SRAM clock buffers and both
revisions made again on top-46, and :doc:`release_2_0_candidate` the fresh-clone
run of all four levels. Top-6 is route-7 of
:doc:`top_routing`. The pictures of the runs are listed under Pictures.

Runs bank-7 to bank-10 and top-7 to top-9 were built from the sources in one
build folder, each stage redone when its inputs changed. Bank-7 took the
96.12 x 144.18 um outline and synthesis against 98 ps of setup uncertainty.
Bank-8 took the fitted wire estimates, bank-9 the scan output buffers and
bank-10 the late grant and take of :doc:`stage_margins`. Top-7 stopped in
global placement, where the scan-enable tree could not remove a held port
buffer on ``scan_en``. Top-8 had the return-select copies and the grid with
M8 on 2.7 um, and stopped in global routing. Top-9 has the intake compare in
three parts, the summed counter events and M8 on 5.4 um. ``make signoff``
at commit 73edfb7 rebuilt top-9 byte for byte and signed off bank-10 and
top-9 with SIGNOFF PASS (:doc:`signoff_run`). Bank-11 tried a feedthrough
budget of 380 ps after ``ft_out`` (:doc:`stage_margins`) and was withdrawn,
and bank-10 was built again from the restored constraints.

Runs bank-12 to bank-14 and top-14 to top-20 were built in one build folder
on the wire estimates of :doc:`rc_correlation`, which every stage of the
flow now loads. Bank-12 had the frozen RTL, bank-13 the bank's registered
reset and bank-14 the repair to 85 ps after placement
(:doc:`stage_margins`). Top-14 to top-16 had the raw-lane intake with each
lane compared with the leader's half-line, and top-17 on the pairwise
compares of :doc:`top_intake_change`. Top-14 to top-20 carry the floorplan
and grid steps of :doc:`top_global_route` one at a time. Router markers
were read only where the run's logs were kept. Bank-14 and top-20 are the
layouts of the fresh-clone ``make signoff`` of :doc:`signoff_run`, and
top-21 adds the held port buffer. Bank-15 and top-22 were built from the
sources of top-21 in a scratch build folder, with every stage on the wire
estimate from the kit's extraction rules (:doc:`rc_correlation`), and were
not kept. Top-23 and top-24 moved the top's M5 straps and top-25 kept the
placement off the banks' edges, top-26 and top-27 lowered the top's
placement density, and top-28 narrowed the east margin, in other scratch
folders (:doc:`top_global_route`), and none was kept. Top-29 keeps the west
channel free of logic. It was first built in a scratch folder and then by
the fresh-clone ``make signoff`` of release 1.1 (:doc:`release_1_1`), with
the same DEF.

Bank-16 to bank-18 and top-30 to top-33 were built in scratch folders from
the sources of release 1.1 with the hold repair of :doc:`hold_repair`.
Bank-16 and top-30 kept the kit's layer values on global routes, and
bank-17 and top-31 took a layer table fitted to the drawn wires; neither
pair was kept. Bank-18 and top-32 took the table fitted to the global routes
(:doc:`rc_correlation`). Top-32 ended detailed routing with 3 markers, and
top-33 is the same layout with them mended after routing. Bank-16 and top-30
were built with 6 threads, the others with 8. The overflow column of these
runs is that of the first global route.

Eco-1 to eco-5 are the single-lane ECO on top-34, the routed top of release
1.3 (:doc:`eco_trial`). Eco-1 is the stage before it had repair. Eco-5 was
built in a scratch folder, and eco-2 to eco-4 in the build folder with 8
threads. Eco-4 is the revision of release 1.4, rebuilt with the same DEF by
its fresh-clone ``make signoff`` (:doc:`single_lane_eco`). The ECO's
overflow was not read, since its global routes are incremental.

Eco-6 to eco-10 are the single-lane ECO of release 1.5 on top-34, made at
the routed top's own nets (:doc:`single_lane_patch`), in the build folder
with 8 threads. The fresh-clone ``make signoff`` of release 1.5 rebuilt
eco-10 with the same DEF (:doc:`release_1_5`). Their global routes are incremental, and "none left" means
that every gcell edge over the router's adjusted capacity still had free
tracks. From eco-7 on the router's own count reads the held wires as well,
so the marker column is the stage's check of the design once those wires
are back.

Bank-19 to bank-21 and top-34 to top-36 were built in scratch folders from
the sources of release 1.3, with 4 threads, on the layer table refitted to
the route stage's global routes and the sign-off's extraction
(:doc:`rc_correlation`), and their final figures come from that extraction.
Bank-19 and top-34 hold back a tenth of every layer before global routing,
as before, and the fresh-clone ``make signoff`` of release 1.3 rebuilt them
with 8 threads with the same DEFs (:doc:`release_1_3`). Bank-20, top-35,
bank-21 and top-36 held back more of the lower layers and were not kept.

Top-37 and top-38 were built from top-34's placement and bank-19 in a
fresh clone of release 1.3 with 4 threads, with only the wire values
under the tree changed while it is built (:doc:`top_tree_trace`). Neither
replaces top-34.

Bank-22, top-39, bank-23 and top-40 were built in the working build folder
with 8 threads from the sources of release 1.5 with the spare stage
(:doc:`spare_cells`). Bank-22 and top-39 were the first layouts with spare
cells and were not kept. Eco-11 is the single-lane ECO on top-40, its
points found again, and meco-1 to meco-10 the count-hold ECO on the spares
of top-39 and top-40 (:doc:`count_hold_eco`), all in the same folder. The
meco runs change no cell, so their area is the top's.

Bank-24 and top-41 to top-45 were built in the working build folder with 8
threads from the sources with the mended register port, and eco-12 to
eco-14 and meco-11 to meco-17 on them (:doc:`register_port_resets`). Top-41
failed the spare check, top-42 and top-43 tried two forms of the spare
stage's rule for registers out of reach, and top-44 failed the flat timing
check on tree buffers that drove nothing. Eco-13 and meco-13 to meco-15 were
made on top-44, eco-12, meco-11 and meco-12 on top-41. The runs of the
ECO stages on top-42 and top-43 were stopped before layout. A fresh clone
built bank-24, top-45, eco-14 and meco-17 again with the same DEFs.

Bank-25 and top-46 were built in the working build folder with 8 threads
with the SRAM clock buffers over the strap pairs, and eco-15 to eco-20 and
meco-18 to meco-32 on top-46 (:doc:`bank_drop_top_46`). Meco-19 was meco-18
with the new vectors of the single-lane finder and was stopped in its
proof, meco-23 and meco-29 built meco-21 and meco-27 again with the same
figures, and meco-26 gave meco-25's figures with one more recipe that no
event took. Meco-21 to meco-32 change the count-hold plan only, and the
revision is meco-32.

Cell counts at synthesis
------------------------

The bank was synthesized once for each of three values of ``ENTRIES``, with
the parameter given to synthesis only.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - cells
     - registers
     - area with SRAMs (um2)
   * - 8
     - 18,219
     - 8,792
     - 5,102
   * - 12
     - 20,172
     - 9,460
     - 5,403
   * - 15
     - 22,042
     - 9,961
     - 5,653

With ``ENTRIES`` = 12 the bank comes nearest the planned 20,000 cells. After
the change of the technology set-up (see :doc:`delay_cells_in_repair`) the
bank had 20,142 cells, SRAMs included. The top had 34,817 cells, of which
34,804 are its own standard cells and the rest the four banks and nine
SRAMs, against the planned 19,000. With the bank's registered reset the bank synthesizes to
20,163 cells, and with the raw-lane intake and the pairwise compares in the
grouper the top to 33,361 (13 of them the banks and SRAMs).

Pictures
--------

The pictures in runs/ were drawn from the build of the release run of
release 1.4 (:doc:`single_lane_eco`), whose bank, top and ECO revision have
the DEFs of bank-19, top-34 and eco-4 (MD5 25ec1408..., 001c3fc1... and
2da52117...). Each names its run in its south-west corner. The routed ones
come from ``make pictures-routed RUN_scu_bank=bank-19 RUN_scu=top-34
RUN_scu_eco=eco-4`` and the placed ones from ``make pictures`` with the
same names. ``scu_eco_cells_10.png`` comes from the working build of
release 1.5, whose ECO revision eco-10 was drawn with ``RUN_scu_eco=eco-10``
after the marks were grown to five pixels. ``scu_bank_routed_23.png``,
``scu_routed_40.png`` and ``scu_meco_spares_10.png`` come from the working
build of release 2.0 (DEF MD5 112db815..., f87c2568... and a46b80e7...,
which a fresh clone built again the same), drawn with
``RUN_scu_bank=bank-23``, ``RUN_scu=top-40`` and ``RUN_scu_meco=meco-10``.
``scu_bank_routed_24.png``, ``scu_routed_45.png``, ``scu_routed_45_small.png``,
``scu_eco_cells_14.png`` and ``scu_meco_spares_17.png`` come from the
working build with the mended register port, whose DEFs a fresh clone
built again the same, drawn with ``make pictures-routed RUN_scu_bank=bank-24
RUN_scu=top-45 RUN_scu_eco=eco-14 RUN_scu_meco=meco-17``.
``scu_bank_routed_25.png``, ``scu_routed_46.png``, ``scu_routed_46_small.png``,
``scu_eco_cells_20.png`` and ``scu_meco_spares_32.png`` come from the working
build with the SRAM clock buffers over the straps, whose DEFs (MD5
cc1ad787..., 64c33e0b..., ac4c0468... and ba806723...) a fresh clone built
again the same, drawn with ``make pictures-routed RUN_scu_bank=bank-25
RUN_scu=top-46 RUN_scu_eco=eco-20 RUN_scu_meco=meco-32``.

.. list-table::
   :header-rows: 1

   * - file
     - run
     - content
     - pixels
     - size (kB)
   * - scu_bank_routed_25.png
     - bank-25
     - the routed bank with its 45 spare clusters and the SRAM clock buffers
       over the straps, every layer
     - 1002 x 1502
     - 323
   * - scu_routed_46.png
     - top-46
     - the routed top with its 65 spare clusters, every layer
     - 1444 x 1499
     - 250
   * - scu_routed_46_small.png
     - top-46
     - the README's picture
     - 480 x 498
     - 36
   * - scu_eco_cells_20.png
     - eco-20
     - the single-lane revision in grey under its 97 added cells, each grown
       to five pixels
     - 1444 x 1499
     - 100
   * - scu_meco_spares_32.png
     - meco-32
     - the count-hold revision in grey, its 41 used spares in magenta over
       the 804 unused ones in cyan
     - 1444 x 1499
     - 99
   * - scu_bank_routed_24.png
     - bank-24
     - the routed bank with its 45 spare clusters, every layer
     - 1002 x 1502
     - 325
   * - scu_routed_45.png
     - top-45
     - the routed top with its 64 spare clusters, every layer
     - 1444 x 1499
     - 248
   * - scu_routed_45_small.png
     - top-45
     - the README's picture of the register port's mend
     - 480 x 498
     - 35
   * - scu_eco_cells_14.png
     - eco-14
     - the single-lane revision in grey under its 56 added cells, each grown
       to five pixels
     - 1444 x 1499
     - 101
   * - scu_meco_spares_17.png
     - meco-17
     - the count-hold revision in grey, its 36 used spares in magenta over
       the 796 unused ones in cyan
     - 1444 x 1499
     - 101
   * - scu_bank_routed_23.png
     - bank-23
     - the routed bank with its 44 spare clusters, every layer
     - 1002 x 1502
     - 324
   * - scu_routed_40.png
     - top-40
     - the routed top with its 60 spare clusters, every layer
     - 1444 x 1499
     - 251
   * - scu_routed_40_small.png
     - top-40
     - the README's picture
     - 480 x 498
     - 37
   * - scu_meco_spares_10.png
     - meco-10
     - the count-hold revision in grey, its 36 used spares in magenta over
       the 744 unused ones in cyan
     - 1444 x 1499
     - 102
   * - scu_bank_routed_19.png
     - bank-19
     - the routed bank
     - 1002 x 1502
     - 322
   * - scu_routed_34.png
     - top-34
     - the routed top, with the banks as their abstracts
     - 1444 x 1499
     - 255
   * - scu_routed_34_small.png
     - top-34
     - the routed top, in the README
     - 480 x 498
     - 38
   * - scu_eco_cells_4.png
     - eco-4
     - the ECO revision in grey under its 7,312 added cells
     - 1444 x 1499
     - 121
   * - scu_eco_cells_10.png
     - eco-10
     - the ECO revision of release 1.5 in grey under its 57 added cells,
       each grown to five pixels
     - 1444 x 1499
     - 103
   * - scu_bank_placed_19.png
     - bank-19
     - placed cells over the placement density
     - 480 x 688
     - 74
   * - scu_placed_34.png
     - top-34
     - placed cells over the placement density
     - 480 x 497
     - 32
   * - scu_congestion_34.png
     - top-34
     - the placement under the global-route congestion report, which holds
       no marker
     - 480 x 496
     - 20

The routed pictures are drawn from the final DEF and the LEFs. M2 is blue,
M3 green, M4 red, M5 amber, M6 violet and M7 cyan, and the power grid is
grey. The signal pins of the SRAMs and banks are white and the level's own
ports yellow. A layer's opacity in a pixel follows the square root of the
share that it covers, so a lone wire in a channel shows while dense areas
fill. At the top a pixel is 0.2 um and in the bank 0.1 um, so single wires
of M2 and M3 merge. The bank's own routing is in the bank's picture only,
since the top draws each bank from its abstract.

.. figure:: scu_routed_34.png
   :width: 100%

   Top-34, routed. The channel between the north and south banks carries
   routes from the spine to the die's west and east edges. The banks' pin
   rows face the spine, and the drain's nine SRAMs sit at its north end.

.. figure:: scu_bank_routed_19.png
   :width: 70%

   Bank-19, routed. The bank's eight SRAMs form a column of four on the west
   edge and two back-to-back pairs at the north and south, with their pin
   rows in white. The bank's ports on the east edge face the spine.

