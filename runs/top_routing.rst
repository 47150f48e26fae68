Clock tree and routing of the top
=================================

The top now runs through the clock tree, global and detailed routing, fill
and GDS (``make cts-scu route-scu final-scu``), on the routed bank's views
(abstract, one timing view per corner, each written in a session of its
own) and with the bank's GDS merged into the top's. From placement to GDS
the top takes about six minutes on 8 threads. The runs below decided the
structure of the tree, the grid and the routing settings.

Clock tree
----------

The drain's nine SRAMs come off the tree and are hung back on it 40 ps ahead
of the registers, as in the bank. The banks stay on the tree, and the tree
builder balances each bank's clock pin against the top's registers by the
bank's insertion delay (the clock tree paths of its view, 154 to 253 ps at
SS). The tree builder reported the banks' pins at 137 ps and the top's
registers up to 427 ps, which is that balance and not skew.

The first tree hung two SRAMs on nets of the cfg_clk tree, because the
choice of net took every clock, and others on nets driven from far away::

    clock_sram_u_drain_u_fifo_g_data_3__buffer/A  320.00  607.73 -287.73 (VIOLATED)

The choice now takes only nets of the SRAM's own clock, driven within
``SRAM_CLOCK_REACH`` (30 um) where one exists.

The register tree left the L2 write registers, which drive output ports,
up to 43 ps after the mean arrival, where the bank keeps its port registers
within 30 ps of it. Building the tree without looking at the data paths gave
35 ps, so the lateness was not skew on purpose. The L2 write registers sit
at the north end of the spine, ten levels from the clock port. Each leaf
buffer of the ungated tree with a register more than ``LEAF_LATE_LIMIT``
(20 ps) after the mean now takes its clock from an earlier tree net driven
within ``LEAF_REACH`` (60 um). This runs before repair and once more after
it, because repair and legalizing moved the leaves again. Hold is repaired
again behind any leaf that moved.

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - latest port register after the mean, SS (ps)
     - setup, SS (ps)
     - hold, FF (ps)
     - delay cells
   * - tree-1
     - first tree
     - +43.3
     - +8.3
     - +10.4
     - 647
   * - tree-2
     - SRAMs on their own clock, north scan ports in the channel
     - +34.8
     - +21.0
     - +10.1
     - 687
   * - tree-3
     - late leaves hung higher, twice
     - +18.5
     - +20.3
     - +10.0
     - 820

These figures come from placement estimates in a session of one corner.

Scan ports of the north banks
-----------------------------

The functional-mode path from a north bank's scan output to its port on the
south edge limited the placed slack of run top-5 (+45 ps). After the tree,
the scan inputs of the north banks from the same edge were the worst paths
of the top (+8.3 ps from ``scan_in[3]`` to ``u_bank0``). The scan ports of
chains 0 to 15 now enter and leave by the channel between the north and
south banks, chains 0 to 7 on the west edge and 8 to 15 on the east edge,
on M4. The bank ends each chain on the flop nearest its scan output pin.
Neither path is among the twenty worst of the top any more, and the placed
slack rose to +63.8 ps, where the intake compare behind the west banks'
feedthrough now limits it.

Global routing
--------------

Four faults stopped or spoiled global routing in turn. Each fix went into
the next run.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - overflow before repair
     - after repair
     - detailed routing
   * - route-1
     - repair sized up the intake buffers in the west margin, which had no
       room for them, and legalizing moved them 25 um off their tracks
       (setup -99.4 ps)
     - 11 on M6
     - 9 edges short of tracks
     - stopped at 2,632 markers
   * - route-2
     - repair buffered 11,306 nets into and over the banks against
       crosstalk
     - 128
     - 14,061, GRT-0232
     - not run
   * - route-3
     - an M5 supply pair 0.14 um off the west banks' pin edge
     - 128
     - 1 edge short of tracks
     - 19 to 70 markers at that edge, not converging
   * - route-4
     - M8 and M9 pairs 0.4 um apart, where 1.6 um wide straps need 1.0
     - 27
     - 3 edges short of tracks
     - 29 supply markers on M8 and M9
   * - route-5
     - none
     - 90
     - 123 edges over the adjusted capacity, all with free tracks
     - 0 markers

The fixes, in order:

- The intake buffers in the west margin are kept from repair. Each drives
  only the feedthrough pin of a west bank on its own track.
- The layout tool's repair also buffers nets into and over hardened blocks
  against crosstalk, which sign-off does not time. With that turned off at
  the top (``tools/route_settings.tcl``), repair on global routes added 14
  buffers::

      [INFO RSZ-9972] Found 13302 net(s) into or over blocks that need sharper edges.
      [INFO RSZ-0038] Inserted 11803 buffers in 11306 nets.

- The M5 supply pairs start at the core edge, so none lies in front of the
  west banks' pin edge and one still feeds the west margin.
- The ninth SRAM stands 10.8 um below the stack of eight, where 2.16 um had
  closed the channel between the two columns to the south, and the SRAMs'
  pin edges get the same soft keep-out as in the bank.
- The M8 and M9 pairs are 1.0 um apart.

Route-5 is not free of overflow. Before repair it had 90 tracks of
overflow, 76 of them on M6 and most of them between the west side of the
SRAM stack and the inner edge of the north-west bank (x 110 to 120 um,
y 220 to 290 um), where the bank's data pins and the SRAMs' pins face each
other across 19 um::

    M6              775366        291679           37.62%             2 /  0 / 76
    Total          6696562       1972518           29.46%             4 /  2 / 90
    [INFO GRT-9010] 123 gcell edges exceed the adjusted capacity by 123 tracks; all have free tracks.

Detailed routing still ended with no marker after its sixth pass. A wider
channel between the north-west bank and the SRAM stack is the likely cure.

Supply bumps
------------

The grid ends in M9 straps of 1.6 um, a VDD and a VSS strap every 21.6 um,
and the bumps land on them. The top's share of the static drop is 1.5%, or
10.5 mV at 0.7 V. We sized the array from the bank's power at sign-off
(52 mW on 13,240 um2) and an equal density in the spine, about 270 mW on
the 85,900 um2 die, or 4.5 uA/um2 at 0.7 V. Each M9 strap carries
0.25 ohm/um (0.4 ohm a square over 1.6 um), so the mesh of M8 and M9 gives
each rail about 2.7 ohm a square. For a square array of bumps of pitch b
on a sheet, the drop is about J R b^2 / (2 pi) times (ln(b / d) + 0.6),
where d is the pad's width. A pitch of 43.2 um (two strap pitches) and
16 um pads give about 6 mV, or 0.8%, which leaves room for the vias down to
the cells and the banks' pins.

Each rail's bumps stand on a grid of 43.2 um, the VSS bumps half a pitch
off the VDD ones in both directions, so the two form a checkerboard. A bump
feeds its rail's M9 strap at four points, 4 um apart along the strap,
within its 16 um pad. The rule for ``[power] sources``:

- VDD: x = 8.68 + 43.2 k um (every second VDD strap, k = 0 to 6), at
  y = 8.88, 12.88, 16.88 and 20.88 um plus 43.2 j um (j = 0 to 6), which
  gives 49 bumps and 196 points.
- VSS: x = 27.68 + 43.2 k um (k = 0 to 6), at y = 29.38, 33.38, 37.38 and
  41.38 um plus 43.2 j um (j = 0 to 5), which gives 42 bumps and 168 points.

These positions follow the straps of route-6, and move with the grid.

Sign-off of route-5
-------------------

The whole sign-off of route-5 (configuration as committed, with the bump
sources added to ``[power]``) failed on three faults of the layout. The
other failures were rows of the pending list with nothing left under them,
and the levels check, which needs a whole passing run of the bank.

- drc: 12,752 markers of V6.S.1-2-3 and 190 of M6.W.2, all in the stacks
  of vias from the M5 straps to the M8 straps. Their V6 cuts stood 34 nm
  apart, and their M6 pads were as tall as the 1.6 um M8 straps, where M6
  may be 0.64 um wide::

      fail rule/M6.W.2: 190 of 'Max. vertical width of M6 : 640nm' at (163.08, 114.08) in scu ...
      fail rule/V6.S.1-2-3: 12752 of 'Min. spacing between V6 : 45nm' at (163.24, 115.95) in scu ...

- equiv, rtl, gatesim, power and ir: a tie net shared by the scan output
  ``scan_out[0]`` and constant inputs of the east banks kept the port's name
  after stitching took the port off it. Written out, the net read as the
  port, so the tie fought the chain's end and an east bank's feedthrough
  input followed the scan chain. The workload failed on the final netlist::

      fail registers: 1 of 8486 registers' next states differ from the synthesised netlist: u_drain.u_fifo.read_addr[8]
      fail macros: 1 of 6156 macro inputs differ from the synthesised netlist: u_bank3/ft_in[171]
      bank 2 order: expected addr 1817d6ded mask ffffffffffffffff, got addr 1817d6ced

- electrical: ``rst_core_n`` and six of the bank chains' scan outputs met
  logic with no buffer at the port.

Timing met at every corner with the figures below, and the clocks check
passed with the port registers 35.6 ps from the mean.

Route-6 takes these fixes:

- M8 straps of 0.6 um at a pitch of 10.8 um, and a cut pitch of 0.078 um in
  the stacks from M5 to M8, in the cell and the SRAM grids.
- A net left with the name of a port that it no longer carries is renamed
  after stitching.
- The bank chains' scan outputs keep the port buffer, or get one, and every
  read input without a buffer gets one, held from repair.

Route-6 had 52 tracks of overflow before repair and ended with no marker,
but its partial sign-off (stopped once the cause was clear) showed 17
registers whose next state differed from synthesis, all fed from the end
of a top chain. The chain reorder had rewired the input of a buffer that
repair shared between the scan output and the old last flop's functional
loads, which then followed the new last flop. An INVx1 fed from
``test_mode`` also drove 100 um with 0.345 ns of slew, on a net that repair
leaves alone because the functional case analysis holds it constant.

Route-7 takes two more fixes:

- The reorder walks back from a scan output only through buffers that drive
  nothing else.
- Buffers and inverters fed from ``test_mode`` take the x4 drive and are
  kept from repair.

Route-7 had 42 tracks of overflow before repair (two gcell edges short of
tracks after it, near the north-west bank's inner edge at the channel), and
detailed routing ended with no marker.

Sign-off of route-7
-------------------

Route-7 was checked with every group but the function benches, coverage and
mutants (``--only gatesim,equiv,rtl,structure,crossings,layout,decks,timing``).
Equiv, rtl, structure, gatesim, electrical, clocks, slack, grid, routing,
drc, lvs and power passed their own items, and each failed only on its row
of the pending list. Setup at SS is +34.4 ps, hold at FF +9.6 ps, and the
workload's power is 100.7 mW::

    figures: power_mw=100.66 period_ns=0.937 setup_slack_ns=0.034396 hold_slack_ns=0.009596

The static drop failed, with both peaks at the drain's SRAMs at the north
end of the spine::

    fail drop/VDD: 7.8294 % (at most 1.5), 54.8 mV at u_drain.u_fifo.g_data[4].u_sram.u_macro (157.972, 281.76)
    fail drop/VSS: 11.154 % (at most 1.5), 78.1 mV at u_drain.u_fifo.g_data[1].u_sram.u_macro (130.638, 281.76)

The nine SRAMs draw 53.6 mW of the cells' and SRAMs' 89.9 mW, and each reaches the M8
mesh only through the M5 straps of its own grid and single stacks of cuts.
The banks are left out of this figure, because they have no run of their
own to take their power from, so the drop with them will be larger. The
sizing above assumed an even density and does not hold where the SRAMs
stand. Denser straps over the SRAM stack and bumps directly above it are
the next step.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - route-5, setup SS (ps)
     - route-5, hold FF (ps)
     - route-7, setup SS (ps)
     - route-7, hold FF (ps)
   * - final, extracted
     - +29.4
     - +10.6
     - +23.9
     - +9.7
   * - sign-off
     - +31.7
     - +10.5
     - +34.4
     - +9.6

Before the final stage, route-5 read +63.8 ps after placement, +43.0 ps
after the tree and -5.2 ps at global routing. The worst path at every stage
after the tree runs from a west intake port through a bank's feedthrough
into the intake compare. Route-7's area is 62,467 um2 with the banks and
SRAMs. The figures up to the final stage come from the flow on the banks'
timing views, those of sign-off from its own extraction and timing.
