Register port across resets
===========================

The register port broke its handshake around a reset of either domain. A
held request that had already been acknowledged was performed again after
the reset, with the requester's next write flag, address and data when it
was lowering ``csr_req`` (a write of 0 to ``CTRL`` that stopped the
intake). The late acknowledge of that repeat then answered the next read,
and a core reset reloaded the read data with reset values while the
acknowledge of a read performed before it could still rise. The mend is in
``scu_csr_cfg`` and ``scu_csr_core``, so the top was laid out again and
both revisions were made again on it. Every layout below was built in the
working build folder with 8 threads, and the sign-off run at the end in a
fresh clone.

Mend
----

The cause was one rule, ``access = request_sync & ~done``, with ``done``
cleared by the core reset and ``csr_ack`` following the synchronized
``done``. Nothing tied the acknowledge to the request on ``csr_req``, and
the address flops loaded at every ``cfg_clk`` edge.

- The ``cfg_clk`` side takes a request only when the port is idle and
  captures ``csr_we``, ``csr_addr`` and ``csr_wdata`` at that edge alone.
  The request to ``clk_core`` falls as soon as the synchronized ``done`` is
  seen, so every taken request is performed once.
- A flag ``closed``, set by the acknowledge and by a ``cfg_clk`` reset that
  meets a held request, and cleared when ``csr_req`` is sampled low, keeps
  an answered or reset-ended request from being taken or acknowledged
  again. ``csr_ack`` falls at the first edge that samples ``csr_req`` low.
- In ``clk_core``, ``done`` is left out of the core reset and the access is
  gated by it, so a request performed before the reset is not performed
  again, and the read data keeps its perform-edge value through the reset.

The interface specification (Register port, Resets) states the result,
and the crossing reasons of the three top-level sign-off configurations
follow it. The ECO patches of the RTL changed in line offsets only.

Testbench
---------

The three cases of the defect are the test ``csr_resets``, which the
``resets`` runs also call, so that the top's and both revisions' sign-off
benches run them. Each case sweeps its timing window (16, 5, 7 and 6
placements). On the released register port, seed 1::

    csr_resets: case 1 FAILED in 12 of 16 placements, first: case 1, rst_core_n low 1.5 ns after the acknowledge, released 1.90 ns before the edge, csr_req low 0.20 ns after: st_ready low after the reset
    csr_resets: case 2 on rst_core_n FAILED in 5 of 5 placements, ...: read of CREDIT_INIT returned 1, expected 32
    csr_resets: case 2 on rst_cfg_n FAILED in 2 of 7 placements, ...: read of CREDIT_INIT returned 1, expected 32
    csr_resets: case 3 FAILED in 6 of 6 placements, first: case 3, rst_core_n low 8.0 ns after the read for 43.75 ns: HALFWARPS read 0, expected 33

On the mended one every case passes on seeds 1 to 8, alone and in
``resets:1`` and ``resets:2``. The rst_cfg_n form of case 2 fails on the
released port only once ``csr_req`` is held 44 ns or more past the release,
since the released request flop took the request again at the fourth edge,
so that sweep runs to 62 ns. The write-under-reset runs now take the
requester as reset with ``rst_cfg_n``, and two drive races of the bench
were mended: stores driven at ``cfg_clk`` time after a register access
(one came 14 ps before a ``clk_core`` edge and was taken twice) and a reset
released exactly on a clock edge.

New layouts of the top
----------------------

The bank's sources did not change, and the bank was first built again with
the DEF of bank-23 (MD5 112db815). The top's did.

Top-41, the mended RTL on the flow of release 2.0, met every target of its
own but the spare check: the reset synchronizer's second flop
``u_reset.u_core_cfg_sync.stage2_q`` sat in the 5 um strip between the
south-east bank and the die's east edge, 67.1 um from the nearest cluster
(bound 25.2 um). The grid gives no cluster to a square that is mostly
macro. After the grid, the spare stage now gives each register farther
than a given distance from every cluster a cluster of its own, at the
nearest row point:

======= ============================================= ======== =========================================
run     rule after the grid                           clusters farthest register at the end
======= ============================================= ======== =========================================
top-41  none                                          60       67.1 um (east strip)
top-42  beyond 1.2 pitches, registers in blockages    63       38.8 um (``grp_tag[13]``, west channel)
        skipped
top-43  beyond 1.2 pitches, clusters allowed in soft  64       26.5 um (``grp_tag[12]``)
        blockages
top-44  beyond one pitch, as top-43                   64       19.4 um
======= ============================================= ======== =========================================

Global placement left ``grp_tag[13]`` in the west channel, whose soft
blockage keeps grid clusters out but not registers, and legalization kept
it there. At 1.2 pitches a register near the bound moved past it after the
spare stage. One pitch leaves 0.2 pitches for legalization, repair and the
tree, and puts one cluster into bank-24 (45 clusters, 1.24% of the cell
area, farthest register 12.3 um, utilization 50.66%).

Top-44 then failed the flat timing check: four tree buffers drove nothing,
had no extracted wire, and the check refuses such drivers. The late-leaf
step had moved every leaf under them to earlier nets. The post-tree script
now removes such buffers, and then any above that drove only them. Top-45
removes four and passes every own check but the RC slack correlation.

======================================= ============ ============ ============ ============
figure                                  top-40       top-41       top-44       top-45
======================================= ============ ============ ============ ============
setup after placement (ps)              +125.4       +134.3       +118.7       +118.7
setup after the tree (ps)               +59.6        +52.4        +45.7        +38.7
setup, flow's extraction (ps)           +71.4        +95.9        +66.5        +67.1
hold at FF (ps)                         +4.7         +3.5         +4.6         +3.5
spare clusters                          60           60           64           64
RC slack, route estimate (ps)           -36.1        -46.3        -22.0        -25.9
======================================= ============ ============ ============ ============

Single-lane revision
--------------------

The patch's points are found again on every top, and each new top showed
a gap of the point finder:

- Eco-12 on top-41. The points left the skid buffer's second clock gate
  wrong, since synthesis merged the remaining-next bits of lanes 8 and 11
  into one gate of its pop tree. The finder rebuilt that gate's cone from
  the patched netlist (284 cells), and the proof before layout failed
  (NOT-EQUIVALENT at ``u_bank0.grp_tag[29]``): with lanes that share a
  half-line or differ everywhere, a compare of part of the address passed
  for the whole. A quarter of the lanes now take their half-line with one
  bit flipped (460 cells, proof passing), and a net that equals the OR of
  several lanes' remaining-next bits is a merged point with a select (66
  gates, proof passing). Its route left two M2 markers between a rerouted
  and a held net, and the nets of a marker are now routed again with every
  other wire held (0 markers after one round).
- Eco-13 on top-44. No net carried lane 6's leader bit, so a net high while
  no lower lane remains, an AND tree of the lower lanes' inverted remaining
  flops, stands in the lane's term. The read-back of ``CTRL[1]``, rebuilt
  from the patched netlist over reused nets, left the proof INCONCLUSIVE:
  the checker found ``read_data[1]`` different in a state that names alone
  allow and no run reaches. The edited netlist passed the patched bench at
  gate level (single_lane seeds 1 and 2, random, registers, resets, flush,
  workload, near_lines, zero_enable), but only a proof counts. The
  read-back is now two gates at the pin of ``read_data[1]``'s input cell
  that carries the selected bit, as in the count-hold revision, and the
  proof passed in 25 s with no cell removed. The edit's sweep also stopped
  taking cells that drove nothing before the edits. The checker was later
  seen to answer one job both ways (below), so the four INCONCLUSIVE runs
  of the rebuilt read-back may not have shown a fault of it. The two-gate
  read-back is kept, being smaller.
- Eco-14 on top-45 is the revision: 27 points, 53 gates and the register,
  2 repair cells, none removed, 259 nets routed again, 0 markers after one
  more round for two marker nets.

The bounds were derived again as the specification does (108 added, 0
removed).

Count-hold revision
-------------------

============ ======= ============================================================== ==========
run          top     plan                                                           setup (ps)
============ ======= ============================================================== ==========
meco-11      top-41  release 2.0's (events under 200 ps on the unbuffered bit)      -1.6
meco-12      top-41  events under 225 ps on the unbuffered bit                      +20.9
meco-13      top-44  as meco-12                                                     -45.2
meco-14      top-44  events under 150 ps on the flop's own output at a NAND2        -61.3
meco-15      top-44  events under 100 ps so, the flop chosen by clock arrival       +9.1
meco-16      top-45  as meco-15                                                     +27.6
meco-17      top-45  scan-chain cells kept on the event register                    +28.1
============ ======= ============================================================== ==========

Setup is on the flow's extraction. In meco-11 ``stall_q`` had 200.6 ps of
slack before the change and missed by 1.6 ps, since the buffered hold bit
adds about 200 ps. On top-44 ``flit_q`` had 75.7 ps, and the hold flop of
the nearest cluster was clocked 93 ps after the counters' capture, so the
register's cluster is now taken, among those within 1.5 times the nearest
distance, by the earliest clock at its spare flop (401.1 ps in place of
443.9). Meco-14 put more loads on the flop's output and slowed every gate
behind it, so only the events under 100 ps take it. In meco-16 hold repair
had put a delay cell between ``miss_sum_q[2]`` and the next flop's scan
input, the plan moved it onto the gated net, and scan chain 38 ran through
the hold gate (the scan and floorplan checks of the revision failed, 853
of 1,150 flops traced). Such cells now stay on the event register's own
output. Meco-17 is the revision: 36 spares from 5 clusters, 71 nets routed
again, 11 of them in the way, 0 markers.

Proofs
------

The fresh-clone ``make signoff`` of commit 7a67040 built bank-24, top-45,
eco-14 and the count-hold edits with the working build's DEFs and edited
netlists, and then stopped: the count-hold proof ended INCONCLUSIVE ("no
relation between the registers was found") in all five attempts of the
proof wrapper, where the working build had proven the same edited netlist
(MD5 845310ad) at its first attempt. The same job, run again by hand, ended
EQUIVALENT in about a third of some 20 runs, with 4 threads or 1, with a
budget of 1,200 s or 3,600 s, and with the hold flop renamed to the RTL's
register so that it would pair by name. The wrapper now runs such a job up
to ten times (tools/, "Tools"), and the proofs' bad cases run once, since
no run can prove them. In the run below, on the same clone, the
single-lane proof passed at its fifth attempt and the count-hold proof at
its seventh.

Sign-off
--------

The fresh clone, updated to 13535e3, ran ``make signoff RECORD=--record``
on its build folder, which held the layouts of the first run:

======== ======== ========== ========== =========================
level    run      setup (ps) hold (ps)  verdict
======== ======== ========== ========== =========================
scu_bank bank-24  +28.4      +7.2       FAIL: ir (27 passed)
scu      top-45   +71.3      +1.7       FAIL: levels (28 passed)
scu_eco  eco-14   +40.2      +0.4       FAIL: levels (29 passed)
scu_meco meco-17  +28.1      +2.8       FAIL: levels (29 passed)
======== ======== ========== ========== =========================

Setup is at SS and hold at FF, both on the sign-off's extraction.

The bank fails one item::

    FAIL  ir           1 of 2 items passed, 509 s
            fail drop/VSS: 0.50514 % (at most 0.5), 3.54 mV at clock_sram_u_data_g_sram_6__buffer (41.256, 28.08)

Bank-23, which held one spare cluster fewer, met the bound (0.43%). The
levels above fail only their ``levels`` item, which needs the bank's
verdict to be PASS::

    FAIL  levels       0 of 1 items passed, 0 s
            fail scu_bank: build/signoff/scu_bank/report.json says FAIL

The single-lane revision adds 56 cells (bound 108), removes none and moves
none, with 255 nets routed again. The count-hold revision adds, removes and
moves none, with 70 nets routed again. The top's worst hold is +1.7 ps at FF
(``rret_in[47]`` into the pass-through), and the single-lane revision's
+0.4 ps. The drop at the bank's SRAM clock buffer is listed in
signoff/pending.

Not done or unchecked
---------------------

- The top's RC slack correlation misses on every layout above (-25.9 ps on
  top-45, limit 15), as on top-40. It stands in signoff/pending, and no new
  attempt at it was made.
- Why the checker found no proof for eco-13's rebuilt read-back was not
  traced further than the state it named.
- Meco-13 to meco-15 were judged on the flow's extraction only.
