Integration notes
=================

The store coalescing unit (``scu``) is one slice per SM. It is delivered as a
hardened top with four hardened bank partitions (``scu_bank``) inside, so the
chip sees a single macro of 293.004 x 304.29 um with signal pins on all four
edges and its supply on a bump array. These notes cover what the chip
integrator and the owners of the neighbouring units must provide or may rely
on. The port list, the handshakes and the register map are in "Interface of
the store coalescing unit", and the floorplan and budgets in "Store
coalescing unit".

Every figure here comes from the release run of release 1.3: one ``make
signoff`` in a fresh clone of commit 5dec2f1 with an empty build folder,
which built both levels from the sources (layouts bank-19 and top-34),
judged them with the sign-off command and ran the project's own checks.
Setup is timed at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAM arcs
and 28 ps of uncertainty, and hold at FF with 8 ps.

Both levels passed their whole sign-off (SIGNOFF PASS), and every own check
passed.


Pins and edges
--------------

Positions are pin centres, measured from the south-west corner of the die.

===== ================================================= ===== ===================
edge  ports                                             layer position (um)
===== ================================================= ===== ===================
west  ``st_addr``, ``st_data``, ``st_be``                M6    y 32.4 to 271.4
west  ``st_valid``, ``st_ready``, ``st_active``          M4    y 151.5 to 156.8
west  ``scan_in[7:0]``, ``scan_out[7:0]``                M4    y 146.6 to 151.2
north ``l2w_valid``, ``l2w_addr``, ``l2w_data``,         M5    x 102.4 to 190.6
      ``l2w_mask``, ``l2w_credit``
north ``rret_in``                                        M7    x 91.4 to 201.6
east  ``csr_*``, ``cfg_clk``, ``rst_cfg_n``,             M4    y 148.1 to 156.9
      ``flush_req``, ``flush_ack``
east  ``scan_in[15:8]``, ``scan_out[15:8]``              M4    y 146.5 to 148.0
south ``rret_out``                                       M7    x 91.4 to 201.6
south ``clk_core``, ``rst_core_n``, ``scan_en``,         M5    x 102.9 to 189.7
      ``test_mode``, ``scan_in[39:16]``,
      ``scan_out[39:16]``
===== ================================================= ===== ===================

Each west intake bit sits on the M6 track of the west bank feedthrough pin
that it drives, so the 1,184 address, data and byte-enable bits spread over
the height of both west banks. The other west and east pins lie in the
11.53 um channel between the north and south banks (y 145.9 to 157.4).

The top routes its signals on M1 to M7 and its supply grid on M8 and M9, so
chip signals are routed around the macro. There are no supply pins at the
edges (see Power).

Every port budget assumes a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load at
the pin. The chip's own wiring to the pins must fit in what the budgets leave
outside the unit. The read-return bus crosses the unit from north to south
through exactly two ``clk_core`` register stages without reset, so the L1
data array sees it two cycles after it enters. The pass-through check found
two stages on each of the 544 bits of the routed top.


Port budgets
------------

A budget is the time outside the unit, counted from the mean clock arrival at
the top's port registers (see Clocks). What is left inside is the period less
28 ps of uncertainty and the budget. The slack is the worst setup slack of
the port group at SS in the top's sign-off. For an input it is the worst over
the registers whose worst path starts at that input. An input that starts no
such path is marked as not listed, and then only the top's worst path bounds
it (+48.0 ps, from the south-west bank's victim request into the drain's
free-entry count).

==================================================== === ======= ======= =============================
ports                                                dir outside inside  worst slack at SS
==================================================== === ======= ======= =============================
``st_addr``                                          in  330 ps  579 ps  +145.8 ps
``st_data``                                          in  330 ps  579 ps  +123.6 ps
``st_be``                                            in  330 ps  579 ps  +121.5 ps
``st_valid``                                         in  330 ps  579 ps  +193.5 ps
``st_active``                                        in  330 ps  579 ps  not listed
``flush_req``                                        in  330 ps  579 ps  +327.4 ps
``st_ready``                                         out 470 ps  439 ps  +208.6 ps
``flush_ack``                                        out 470 ps  439 ps  +266.8 ps
``l2w_valid``                                        out 470 ps  439 ps  +175.3 ps
``l2w_addr``                                         out 470 ps  439 ps  +144.7 ps
``l2w_data``                                         out 470 ps  439 ps  +185.2 ps
``l2w_mask``                                         out 470 ps  439 ps  +224.6 ps
``l2w_credit``                                       in  470 ps  439 ps  +144.4 ps
``rret_in``                                          in  470 ps  439 ps  +113.6 ps
``rret_out``                                         out 375 ps  534 ps  +217.6 ps
``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata`` in  4.5 ns  5.47 ns +5,268.3 ps
``csr_ack``, ``csr_rdata``                           out 4.5 ns  5.47 ns +5,293.8 ps
``scan_in``, functional mode                         in  470 ps  439 ps  +111.3 ps
``scan_out``, functional mode                        out 470 ps  439 ps  +137.5 ps
==================================================== === ======= ======= =============================

The register port's budgets are 45% of the ``cfg_clk`` period. In the
functional mode ``scan_in[39]`` and ``scan_out[39]`` are timed against
``cfg_clk`` and the other scan and test ports against ``clk_core``. In the
shift mode every port has 2.0 ns outside. The worst output there has
+2,643.9 ps at SS (``scan_out[39]``), and no path of the shift mode has less
than +271.2 ps.

Hold is timed with no delay outside (a minimum budget of 0). The worst hold
path of the top at FF runs from the drain FIFO's read pointer into the read
address of one of its SRAMs (``u_drain.u_fifo.read_ptr[0]`` into
``u_drain.u_fifo.g_data[7].u_sram``), with +3.0 ps, an estimate on the
SRAM's typical-only view. The worst input has +7.5 ps (``st_addr[438]``)
and the worst output +52.5 ps (``csr_rdata[23]``).

The resets have no budget. Each is bounded at 937 ps from its pin to its
synchronizers, and the run left +392.6 ps (``rst_core_n``) and +674.6 ps
(``rst_cfg_n``) on that bound at SS.


Clocks
------

``clk_core`` runs at 937 ps and ``cfg_clk`` at 10 ns, asynchronous to each
other. Both must run while either reset is asserted. In the scan shift mode
both run at 5 ns. ``clk_core`` enters on the south edge (M5, x 102.9) and
``cfg_clk`` on the east edge (M4, y 156.9).

The port budgets count from the mean clock arrival at the top's port
registers. The port-register clock check gives this insertion from each
clock pin.

========== ====== ============== ======== ======== ========
clock      corner port registers min      mean     max
========== ====== ============== ======== ======== ========
clk_core   SS     4,113          431.8 ps 448.4 ps 467.3 ps
clk_core   FF     4,113          258.0 ps 272.9 ps 285.9 ps
cfg_clk    SS     60             183.1 ps 184.6 ps 185.4 ps
cfg_clk    FF     60             118.9 ps 121.7 ps 122.8 ps
========== ====== ============== ======== ======== ========

Each bank has its own tree behind its ``clk_core`` pin. The bank's Liberty
view holds that tree as clock-tree path arcs on ``clk_core``, and the top's
tree balances to them, so it reaches the bank pins early and the banks' port
registers line up with the top's.

====== ============ =========== ================= ================ ================
corner bank pin     slew at the bank tree, from   bank port        top port
       arrival      bank pin    its Liberty view  registers, mean  registers, mean
                                                  of each bank
====== ============ =========== ================= ================ ================
SS     190.9 to     37.8 to     171.7 to 267.1 ps 443.9 to         448.4 ps
       197.5 ps     50.0 ps                       450.5 ps
FF     119.5 to     28.2 to     111.6 to 168.9 ps 274.1 to         272.9 ps
       122.6 ps     32.7 ps                       277.2 ps
====== ============ =========== ================= ================ ================

Measured from its own pin in the bank's layout, the bank's 1,282 port
registers sit at 239.6 to 263.5 ps at SS (mean 253.0 ps) and 144.8 to
162.1 ps at FF (mean 154.6 ps).


Resets
------

``rst_core_n`` and ``rst_cfg_n`` may be asserted asynchronously and in any
order. Each must stay asserted for at least 4 ``cfg_clk`` periods plus 4
``clk_core`` periods, which is 43.75 ns, alone or together ("Interface of the
store coalescing unit", Resets, Minimum length). The unit synchronizes both
into their own clocks for assertion and release, so neither needs timing to a
clock. The reset check held both for 43.75 ns on the routed netlists and
found no unknown control output afterwards, and ``st_ready`` rose at the
fourth ``clk_core`` edge after the release.

A reset of ``clk_core`` alone does the following, where R is the first
``clk_core`` edge that sees the synchronized reset:

* ``st_ready`` and ``l2w_valid`` are low from edge R.
* The rest of the top's core logic is reset at edge R + 1. Each bank
  registers the synchronized core reset once more, so the banks are reset at
  edge R + 2 and enter and leave reset one edge after the top's logic.
* A store accepted at edge R or before that has not been sent on the L2 link
  is lost. The credit count reloads to 32 and a flush in progress is
  abandoned.
* ``csr_ack`` is held low through a ``cfg_clk`` synchronizer of
  ``rst_core_n``. Which register access is performed and acknowledged around
  the reset is given in the interface specification, section Resets.
* The read-return pass-through keeps working.

A reset of ``cfg_clk`` alone clears ``csr_ack`` and the register port's
request flops, and ends the request on ``csr_req``. The requester must be
reset with ``rst_cfg_n``. The core registers, the store path, the L2 link and
the pass-through are not affected.

``test_mode`` at 1 holds both internal resets inactive, for scan.

Both resets enter through an input buffer. In an earlier layout (top-20)
the resizer removed the buffer of ``rst_core_n``, so that the pin drove the
first flops of its two synchronizers directly, and the flow now holds it.


L2 credit link
--------------

``rst_core_n`` is also the reset of the L2 link. The NoC stop must be reset
whenever ``rst_core_n`` is asserted, and must not return credits afterwards
for flits that it received before the reset. The unit reloads its credit
count at reset, so a stop that kept its contents through a core reset alone
would be overflowed. The stop's reset and ``rst_core_n`` should therefore
come from one source.

The unit starts with 32 credits, the planned buffer of the NoC stop. A stop
with a different buffer needs ``CREDIT_INIT`` written to its size after every
core reset, because ``rst_core_n`` restores 32. The write takes effect only
while the link is idle (no flit outstanding and the drain empty) and is
otherwise ignored, though still acknowledged. Software should therefore write
it before the first store, or after a flush once ``CREDIT_LIVE`` is back at
``CREDIT_INIT``, and read it back to confirm. A write of 0 is ignored.


Store accept to SRAM write
--------------------------

The load path's store check may rely on a store being written into its bank
within 8 cycles of acceptance only for half-warps of at most four groups that
are accepted with the intake empty. A group is one 64-byte half-line touched
by the half-warp, so a fully coalesced half-warp is one group and a 32-byte
stride is eight. A half-warp of ``k`` groups accepted into an empty intake is
written by edge ``4 + k``. Behind queued half-warps the wait grows by every
group ahead, up to edge ``19 + k``.

====== ============================ ====================================
groups last write, intake empty     last write, worst queue ahead
====== ============================ ====================================
1      edge 5                       edge 20
4      edge 8                       edge 23
8      edge 12                      edge 27
16     edge 20                      edge 35
====== ============================ ====================================

While ``CTRL.SINGLE_LANE`` is 1 (from release 1.4), ``k`` is the number of
lanes that take part, so a fully coalesced half-warp is 16 groups and is
written by edge 20, not 5. The 8-cycle assumption then holds only for
half-warps of at most four lanes, and the store check must wait by other
means, such as ``STATUS.BUSY`` falling, while the bit is set.

Edges are counted from the accept edge. The figures hold while every bank
that the groups go to keeps ``grp_ready`` high and no flush is in progress.
With a bank short of slots or credits withheld on the L2 link, there is no
upper bound on the write, and the store check must then wait by other means,
such as a flush.

The latency check of the run, on the routed netlists, saw the last write at
edges 5, 8, 9 and 20 for ``k`` = 1, 4, 5 and 16 from an empty intake. For
back-to-back half-warps of 16, 16, 16 and 1 groups it saw edges 20, 36, 52
and 53, so the second half-warp, accepted at edge 1, reached the bound of
``19 + k`` edges.


Scan
----

The unit has 40 scan chains, stitched in layout. Their ports and lengths are
listed below, and the assignment of chains to registers is given in
"Interface of the store coalescing unit", Scan.

======== ========= ========== ============== ===================
chains   registers clock      flops a chain  ``scan_in``,
                                             ``scan_out`` edge
======== ========= ========== ============== ===================
0 to 7   u_bank0   clk_core   1,185 to 1,186 west
8 to 15  u_bank1   clk_core   1,185 to 1,186 east
16 to 23 u_bank2   clk_core   1,185 to 1,186 south
24 to 31 u_bank3   clk_core   1,185 to 1,186 south
32 to 38 top       clk_core   1,140 to 1,141 south
39       top       cfg_clk    65             south
======== ========= ========== ============== ===================

``scan_en`` and ``test_mode`` enter on the south edge. The shift mode has
both at 1 and both clocks at 5 ns. In functional operation both must be tied
to 0, or driven 0. Chains 3, 11, 19, 27 and 32 return the shifted bit
unchanged, and every other chain returns it inverted. The scan check shifted
a pattern through all 40 chains of the routed top, and through the 8 chains
of the bank alone, and every chain returned it. The sign-off's equivalence
checks held ``scan_en`` and ``test_mode`` at 0, so the scan path rests on
the scan check alone.


East bank feedthrough
---------------------

All four banks are one design, and the east banks are the west design
mirrored about the y axis, so each bank's inner edge faces the spine. The
bank carries 592 bits from ``ft_in`` to ``ft_out`` through buffers, which in
the west banks bring eight intake lanes each from the west edge to the
spine. The east banks have the same ports but no use for them. Their
``ft_in`` inputs are tied low inside the top and their ``ft_out`` outputs are
left open. Nothing outside the unit connects to them.


Power
-----

The unit is fed from a bump array on M9, over its own M8 and M9 grid. Each
rail has 16 um pads on a 32.4 um pitch. The VDD array is centred on the
spine with its first row 10 um (pad centre) below the north edge, and the
VSS pads sit half a pitch to the right of and below the VDD ones, in a
checkerboard.

==== ===== ============== ===========================
rail pads  array          sign-off feed points on M9
==== ===== ============== ===========================
VDD  81    9 by 9         1,440
VSS  72    8 by 9         1,296
==== ===== ============== ===========================

The M9 straps are 2.0 um wide with 6.0 um between straps of one rail, so every
pad lands on two or three straps of its rail, and the M8 straps are 0.6 um on
5.4 um. The feed points are the points on the M9 straps under each pad, and
the sign-off treats them as ideal supplies. Each bank has its own grid up to
M6, with 81 supply pins a rail on M6.

Of the 2% static IR drop, 1.5% is the top's from the bumps to the bank pins
and top cells, and 0.5% is inside each bank. The chip's drop up to the bumps
is not part of this budget. The sign-off gives no current for either rail.

===== ==== ============== ===== ===================================== ===========================
level rail static drop    limit worst point                           load judged
===== ==== ============== ===== ===================================== ===========================
bank  VDD  0.39% (2.7 mV) 0.5%  SRAM u_data.g_sram[6]                 SRAMs at about 7.2 mW
bank  VSS  0.43% (3.0 mV) 0.5%  SRAM u_data.g_sram[3]                 SRAMs at about 7.2 mW
top   VDD  1.36% (9.5 mV) 1.5%  drain SRAM u_drain.u_fifo.g_data[4]   SRAMs at about 7.2 mW,
                                                                      banks at 62.52 mW each
top   VSS  1.34% (9.4 mV) 1.5%  supply pins of ``u_bank0`` (53.2,     SRAMs at about 7.2 mW,
                                229.2)                                banks at 62.52 mW each
===== ==== ============== ===== ===================================== ===========================

The sign-off counts each SRAM at its Liberty power in the workload plus the
1.2 mW of the limits file, about 7.2 mW in all, where the specification
states 1.2 mW a SRAM. In a resistive grid the drop falls only when a sink's
current falls, so the drop at the specification's 1.2 mW is no larger than
the figures above. It was not analysed on its own. The top draws each bank's
current at the bank's M6 supply pins at the power of the bank's own run.

The power of the workload run (4,000 warps with the backlog full, counted
from 670 to 8,165 ns at TT, on activity without cell delays) is below. Both
figures are estimates, because the SRAM has a typical-only view and its
power is what that view and the limits file state.

============================== ================= ==========================
level                          power             of it, macros
============================== ================= ==========================
bank                           62.52 mW          56.88 mW, eight SRAMs
top with the four banks        349.4 mW          314.8 mW, four banks and
                                                 nine SRAMs
============================== ================= ==========================


Bank timing view and flat timing
--------------------------------

The top's sign-off times each bank through the bank's Liberty view. The flat
timing check times the top with each bank's own netlist and extraction in
its place, in the same constraints. Both read the same extraction, because
the flow extracts with the sign-off's extractor. The table gives the top's
worst slack by both, from the release run of release 1.3.

====== ====== ============ ============ ====== ============ ============ ======
mode   corner setup,       setup,       change hold,        hold,        change
              sign-off     flat                sign-off     flat
====== ====== ============ ============ ====== ============ ============ ======
func   SS     +48.0 ps     +48.4 ps     +0.3   +9.4 ps      +9.6 ps      +0.2
func   FF     +259.5 ps    +237.1 ps    -22.3  +3.0 ps      +3.0 ps      +0.0
shift  SS     +271.2 ps    +271.3 ps    +0.0   +9.4 ps      +9.6 ps      +0.2
shift  FF     +610.6 ps    +610.6 ps    -0.0   +3.0 ps      +3.0 ps      +0.0
====== ====== ============ ============ ====== ============ ============ ======

The worst path at SS in the functional mode crosses a bank boundary, from
the south-west bank's victim request (``vic_req_multi``) into the drain's
free-entry count, at +48.4 ps flat. The one large change, at FF, lies on a
path from a bank's victim mask along its scan chain to ``scan_out[2]``, and
is not the bank's view. At an output port the sign-off's timer counts the
port budget from the reference register's late clock arrival, without
reconvergence credit, and the layout tool's timer, which runs the flat check,
from its early arrival with the credit. Release 1.2 showed the same on
``scan_out[19]`` at SS (+107.9 ps flat against +150.0 ps at sign-off), which
was traced arc by arc on top-33 with the sign-off's extraction:

============================================= ============ ============
step                                          slack        change
============================================= ============ ============
flat, the layout tool's timer                 +107.6 ps
same, with the sign-off's reference register  +106.1 ps    -1.4
through the bank's view, same timer           +102.7 ps    -3.5
the sign-off's timer                          +150.0 ps    +47.3
============================================= ============ ============

So in one timer the view read 3.5 ps pessimistic there, 2.8 ps of it from
the flow's extraction that the view was written from then. The reference
register's late arrival was 29.6 ps after the mean clock arrival from which
the specification counts port budgets, and the layout tool's reading
17.6 ps before it, so the sign-off reads output ports easier and the flat
check harder than stated. The flat check passes on every output port.

How far each level's view reads from flat timing at its boundary is checked
pin by pin (``check-view-boundary``): the bank's view against the banks'
netlists at the top, and the top's view, in a wrapper of one instance,
against the top with the banks. A positive figure is a view that reads the
pin better than flat timing, and 5 ps is the bar. Worst difference by port
group in the release run, functional mode:

============ ================ ================ ============ ================ ================
bank pins    setup, SS        hold, FF         top ports    setup, SS        hold, FF
============ ================ ================ ============ ================ ================
``grp_*``    +0.1 ps          +3.4 ps          ``st_*``     +0.1 ps          +0.2 ps
``vic_*``    +0.1 ps          +0.6 ps          ``l2w_*``    +0.1 ps          +0.3 ps
``ft_*``     +0.0 ps          +0.5 ps          ``rret_*``   +0.2 ps          +2.7 ps
``scan_*``   +0.0 ps          +4.4 ps          ``scan_*``   +0.1 ps          +4.0 ps
``evt_*``    -0.4 ps          -0.2 ps          ``csr_*``    +0.1 ps          +0.2 ps
bank_empty   -0.2 ps          -0.9 ps          ``flush_*``  -0.7 ps          +0.5 ps
flush_req    +0.0 ps          +0.0 ps
rst_core_n   -0.0 ps          +0.0 ps
============ ================ ================ ============ ================ ================

The views read the scan inputs up to 4.4 ps better for hold, because a view
lumps the pin's load, and the bank has a long resistive wire behind its
``scan_in`` pins. The top's view holds the reset inputs as setup checks with
the synchronizers' clock latency folded in, which their delay bound cannot
remove, so it reads them about 160 ps better. They are reported and not
judged. The top's own views are built on the bank's.


Abstract views and estimates
----------------------------

These figures rest on the bank's abstract views:

* every slack of the top's sign-off, including the port table, which times
  the banks through the bank's Liberty view (see the previous section)
* the bank tree in the clock table, read from the bank's Liberty view
* the top's power and drop, which count each bank at the 62.52 mW of its own
  run, drawn at its M6 pins
* the top's layout checks, which read the bank as its LEF abstract, and the
  top's LVS, which traced each bank to its pins and not inside

These rest on the SRAM's typical-only model and are estimates:

* every path that touches an SRAM, at both levels, with a 10% derate on the
  SRAM arcs. Neither level's worst setup path touches one (the bank's,
  +48.8 ps, runs from its ``grp_data[149]`` input into the group register),
  but the top's worst hold path does.
* the power of both levels and every IR drop figure
* the SRAMs' own layout, which the sign-off's DRC and LVS took as black boxes
  with their LEF pins, because they have none

The sign-off ran the DRC deck on a sample of windows (186 of 930 at the top,
36 of 150 in the bank), and the kit has no LVS deck, so the metal was traced
to the cells' pins and no device was extracted.


Single-lane ECO revision
------------------------

Release 1.4 added ``CTRL[1]``, ``SINGLE_LANE`` ("Interface of the store
coalescing unit", Registers), as an ECO on the routed top of release 1.3,
and release 1.5 makes it again as a patch of 57 cells at the routed top's
own nets. The revision is still the cell and module ``scu``, with the same
outline, pins, pin order, banks, SRAMs, supply grid and clock tree, so it
drops into the same place in the SM. Every start cell that it keeps stays
where it was, and so does every wire but those of the 292 nets that the
patch reroutes. The patch removes 4 cells of the register file's read-back
of ``read_data[1]``. The new register is a scan flop after the register
file's ``enable`` flop in chain 38, which grows from 1,141 to 1,142 flops
and then returns the shifted bit unchanged. With the bit at 0 the revision
behaves exactly as release 1.3.

The hand-off names the revision's files ``scu_eco.*``. Its port budgets,
clocks, resets and scan ports are those above. Its own sign-off gives setup
+33.6 ps at SS, on the path from the remaining-lane flops through the patch
into the head entry's clock gate, hold +3.0 ps at FF, a static drop of
1.36% (VDD) and 1.34% (VSS), and 349.4 mW on the workload (records
"Single-lane patch" and "Release 1.5" in runs/).

Spare cells and the metal-only revision
---------------------------------------

From release 2.0, which main holds but which has not yet been run as a
release, both levels carry spare-cell clusters ("Store coalescing unit",
Spare cells): 44 in each bank and 60 at the top, each with two
inverters, two buffers, two-input NAND, NOR, AND and OR, AOI22, OAI22,
XOR2 and a scan flop, tied low through their own tie cell. The spare flops
are on ``clk_core`` and on the scan chains, so each bank chain is five or
six flops longer and the top's own chains take its 60. A later change can
then be made
in metal alone, as the revision ``scu_meco`` does for ``CTRL[2]``,
``COUNT_HOLD`` ("Interface of the store coalescing unit", Register map).
That revision keeps every cell and fill cell in place and routes only on
M2 to M6, so M7 and the supply grid on M8 and M9 are unchanged. Its files
are named ``scu_meco.*`` in the hand-off, beside ``scu_eco.*``.

Hand-off views
--------------

``make handoff`` packs both levels and the ECO revision of the top from the
final layouts in the build folder. It was run in the release run of release
1.5, on bank-19, top-34 and the ECO revision eco-10. The hand-off contains:

* the database and GDS of each level, the top's GDS with the banks merged
  in and no layout for the SRAMs
* LEF abstracts of the top and of the bank
* Liberty views at the slow, typical and fast corners, the top's built on the
  bank's
* gate-level netlists after routing
* SPEF from extraction
* SDC of the functional and shift modes
* the technology set-up and the cell lists of each level
* the ECO revision's database, GDS, LEF, Liberty, netlist, SPEF and SDC,
  named ``scu_eco.*``, which use the top's technology set-up
* from release 2.0, the metal-only revision's files, named ``scu_meco.*``
