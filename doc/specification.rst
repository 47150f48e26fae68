Store coalescing unit
=====================

The store coalescing unit (``scu``) sits beside the L1 of one SM. It takes
half-warp stores from the load-store unit, merges them by 128-byte line in
four write-combining banks, and sends the written bytes of evicted lines to the
L2 over a credit link. It also carries the SM's 544-bit L2 read-return bus
through two register stages. We build it on ASAP7 at 937 ps (``clk_core``) as
four hardened copies of one bank partition (``scu_bank``) and a top, with 41
``fakeregfile_64x64`` SRAMs and about 99,000 placed cells.

What is seen at the ports and registers, with every rule a testbench checks,
is given in the interface specification. This note covers how the unit is
built and why its sizes are what they are.


Units and pipeline
------------------

One half-warp is accepted per cycle at most, and the grouper turns it into one
group a cycle, one group per 64-byte half-line that its lanes touch. A
coalesced warp is two groups, so it takes two cycles.

===== ================== ========= ===================================================
stage unit               level     work
===== ================== ========= ===================================================
I     intake             top       two-entry skid buffer of raw lanes (address,
                                   data, byte enables, participation), ``st_ready``
                                   from a flop
G     grouper            top       the 120 half-line compares of lane pairs from the
                                   head entry, leader is the lowest lane not yet
                                   grouped, group mask and remaining-lane update in
                                   one cycle
P     placement          top       16 words of 4 bytes, the highest lane of the group
                                   wins each byte, 512-bit data and 64-bit byte mask
T     group bus          top, bank 608 bits broadcast to the banks with one valid per
                                   bank, captured in the bank's input register
M     match, allocate    bank      compare with every tag, a hit ORs the mask in, a
                                   miss takes a free entry or evicts the oldest, tags
                                   and masks update in the same cycle
W     SRAM write         bank      row = slot x 2 + half, byte mask widened to the
                                   bit mask of the eight SRAMs
===== ================== ========= ===================================================

A single-group half-warp accepted at edge 0 is written at edge 5, and one of
``k`` groups has its last group written at edge ``4 + k``. The load path's
store check assumes a write within 8 cycles of accept, which therefore holds
for ``k`` up to 4 from an empty skid buffer and idle grouper. No pipeline at
one group a cycle can meet 8 cycles for ``k`` over 8, so we spend none of the
three spare cycles on repeater stages. The wait behind queued half-warps and
the formula the testbench asserts are in the interface specification.

The match-to-allocate loop of stage M stays in one cycle. The two halves of a
coalesced warp reach the same entry on consecutive cycles, and the second must
see the tag and mask that the first wrote.


Bank
----

Each bank holds ``ENTRIES`` write-combining entries. An entry is a valid bit,
a 31-bit tag, a 128-bit byte mask and a 5-bit slot number, all in flops, and
each entry has its own clock gate.

* Slots. The eight SRAMs form 64 rows of 64 bytes, which is 32 line slots. An
  entry owns one slot. An evicted line keeps its slot until the drain has read
  it, so a miss never waits for a read. A free-slot bitmap offers the next slot
  one cycle before it is needed.
* Victim queue. A FIFO of slot, tag and mask. A victim may be read only after
  every write to its slot has left stage W. An evicted entry with an empty mask
  frees its slot at once and is not queued.
* Drain read. On a grant the bank reads one row and presents the half-line
  from flops. Half-lines with an empty mask are skipped, and the slot is freed
  after its last read.
* Backpressure. ``grp_ready`` is a flop. It is low unless the bank has a free
  slot and victim-queue room for every group that may already be between G and
  M (``GRP_INFLIGHT``), so a launched group is never dropped or stalled.
* Flush. While ``flush_req`` is high every valid entry is evicted.
* Feedthrough. 592 bits from ``ft_in`` to ``ft_out`` through buffers. In the
  west banks they carry eight intake lanes each from the west die edge to the
  spine (see Floorplan). In the east banks the inputs are tied low and the
  outputs left open.

Fewer entries do not change the throughput. They only send more partial lines
to the L2.


Drain
-----

A round-robin arbiter grants one half-line read a cycle over the four banks'
victim requests, following the grant rule of the bank ports. Flits go into a
64-deep FIFO of nine SRAMs (eight for data, one for the byte mask), with the
half-line addresses in a flop FIFO beside it. The read side sends one flit a
cycle on the L2 link while a credit is available.

The drain must sustain one flit a cycle. A stream of coalesced warps to
distinct lines evicts one full line, two flits, every two cycles, so any
bubble in arbitration, SRAM read or credit handling lowers the intake rate once
the slots fill. Flits of one line leave in order, and a line evicted twice
leaves in eviction order, because a line always maps to one bank and each
bank's victims are read in queue order.

``rst_core_n`` is also the reset of the L2 link. A core reset alone with flits
still in the NoC stop would otherwise reload 32 credits against a partly full
stop and overflow it.


Register port and clocking
--------------------------

The register port runs on ``cfg_clk`` (10 ns), asynchronous to ``clk_core``.
Every ``csr_*`` input is first captured in ``cfg_clk`` flops at the east edge.
The registered request crosses into ``clk_core`` through a two-flop
synchronizer (``scu_sync``). The address, write data and write enable are
captured when a request is taken and held until the next is taken, so they
cross as data qualified by the request, and the crossing is bounded at
0.937 ns. The acknowledge returns through a
synchronizer into ``cfg_clk``, where ``csr_ack`` and ``csr_rdata`` come from
flops. The registers themselves are ``clk_core`` flops.

Both resets are asserted asynchronously and synchronized into their own clock
for assertion and release. The core's port flops (``st_ready``, ``l2w_valid``)
see the synchronized reset one edge before the rest of the core, so every port
changes at a clock edge and none accepts a transfer while the logic behind it
is in reset. A ``cfg_clk`` synchronizer of ``rst_core_n`` holds ``csr_ack``
low while the core is in reset. The minimum reset length and its derivation are in the
interface specification.

Every flop outside the synchronizers resets synchronously or not at all,
because no ASAP7 scan flop has an asynchronous reset. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``scu_clock_gate``, with the test enable from
``scan_en``. In the shift mode both clocks run at 5 ns, and ``test_mode`` holds
the internal resets inactive.


Floorplan
---------

::

                 north: L2 write, rret_in
        +--------+---------------+--------+
        | bank0  |     spine     | bank1  |
        |  NW    | drain, SRAMs  |  NE    |
        |        | rret stage 1  |        |
      W +--------+ intake, G, P  +--------+ E  csr, flush,
        | bank2  | group bus     | bank3  |    cfg_clk
        |  SW    | rret stage 2  |  SE    |
        |        |               |        |
        +--------+---------------+--------+
                 south: rret_out, clk_core, test

* The four partitions stand in a 2x2 arrangement around a north-south spine of
  top logic. Each is 1.5:1 tall. The channel between the north and south
  partitions is at most 12 um wide.
* Store intake pins are on the west edge, the L2 write on the north, the
  register port and flush on the east. The read-return bus enters north and
  leaves south. ``clk_core`` and the scan ports are on the south edge, but
  for the north banks' chains, whose ports face the channel on the bank's
  own side (``scan_in[7:0]`` west, ``scan_in[15:8]`` east), because from the
  south edge they crossed the die.
* The east banks are the west design mirrored about the y axis, so every
  bank's inner edge, with the group and victim pins, faces the spine.
* In each bank four SRAMs stand in one column along the outer edge. The other
  four stand upright in pairs at the north and south edges, back to back, with
  their pin edges facing the logic on either side. No pin edge faces another
  macro.
* SRAMs are placed only in R0, R180, MX and MY. ASAP7 FinFET macros cannot be
  rotated by 90 degrees, so the column SRAMs are mirrored to turn their pin
  edge toward the logic, and the floorplan check rejects any other
  orientation.
* The pass-through registers sit about a third of the height from the north
  and from the south edge. The drain and its nine SRAMs sit at the north end
  of the spine, under the L2 write pins.
* Layers: banks M1 to M6 with supply pins on M6, top signals M1 to M7 (M7 is
  the only signal layer over the banks), top power grid on M8 and M9.

West intake
~~~~~~~~~~~

The intake has 1,202 bits at the west edge (608 address, 512 data, 64 byte
enable, 16 active, valid and ready). Only the 12 um channel between the west
banks reaches the spine without crossing a partition. Its horizontal tracks
are about 311 on M2 (seven per 270 nm row), 250 on M4 (48 nm) and 187 on M6
(64 nm), so about 750 in all, well short of the intake. We therefore carry
eight lanes (592 bits) through each west bank on its feedthrough and route the
other 18 bits in the channel. The channel holds only wires and buffers. Logic
placed there sent its nets out through the channel's mouth, where global
routing overflowed, so a soft placement blockage keeps it out.

The feedthrough crosses the bank's outer SRAM column on M6, because M1 to M4
are blocked over the macros and M5 runs vertically. The column is 112 um tall,
which gives 1,750 M6 track positions, and we count on about 1,100 free after
the bank's M6 supply straps. The 592 bits take about half. A second SRAM column
would add the 800 pins of its macros to the same M6 tracks and overflow them.

Spine
~~~~~

The spine is about 90 um wide, which follows from a near-square die (aspect
0.9 to 1.1) around two 84 um banks. Its vertical tracks are about 2,500 on M3,
1,875 on M5 and 1,406 on M7. The heaviest cross-section, at the middle of the spine,
carries the 544 pass-through bits and the two south victim buses of 609 bits,
about 1,760 bits or a third of the tracks. The low utilization of the spine is
spent on these buses and on the 608-bit group bus toward the four inner edges.


Power plan
----------

The top grid is on M8 and M9 and is fed from a bump array on M9. Its M8 straps
drop through stacked vias onto the M6 supply pins of the banks and onto the
top's own straps, which feed the standard-cell rails of the spine. Each bank
has its own grid up to M6.

The static IR drop may be 2% of the supply in all. We give 0.5% to the inside
of a bank, from its M6 pins to its cells, and 1.5% to the top, from the bumps
to the bank pins and the top cells. The drops of the two levels add, so the
split must hold at each level separately. A bank is small and carries only its
own current, while the top's straps carry the whole unit's current, hence the
larger share. Each SRAM counts at 1.2 mW. In the top's IR check each bank is
counted at the power of its own sign-off run, drawn at its M6 supply pins.

Each SRAM's clock buffer draws more current than any other cell near the
SRAM, so it is placed over the nearest pair of M5 straps in front of the
pin edge, within one strap pitch. On bank-24, with 1.5 to 2.7 um of M1 and
M2 rail between the buffer and the next strap, the buffer stood 3.54 mV
(0.505%) off ground, and over the straps on bank-25 the bank's worst drop
is 0.43% (VSS, at an SRAM).


Spare cells
-----------

Both levels carry spare cells, so that a change after the base layers are
fixed can be made in metal alone. The spares are grouped in clusters of 13
cells, chosen for the changes that this logic is likely to need: gating or
forcing a control bit, a register bit with its write and read-back, a small
compare, and a buffer for a long or hold-critical wire.

========================= ===== =====================================================
cell                      count use
========================= ===== =====================================================
``INVx2_ASAP7_75t_R``     2     polarity of an enable or a flop's ``QN``
``BUFx4_ASAP7_75t_R``     2     a long new wire, or a hold fix
``NAND2xp5_ASAP7_75t_R``  1     two-input gating in either polarity
``NOR2xp33_ASAP7_75t_R``  1
``AND2x2_ASAP7_75t_R``    1
``OR2x2_ASAP7_75t_R``     1
``AOI22xp5_ASAP7_75t_R``  1     a two-way select, such as a register's write
``OAI22xp5_ASAP7_75t_R``  1     or read-back mux
``XOR2xp5_ASAP7_75t_R``   1     a compare or parity bit
``SDFHx1_ASAP7_75t_R``    1     a new register bit
``TIELOx1_ASAP7_75t_R``   1     holds every spare input of the cluster low
========================= ===== =====================================================

The clusters stand on a square grid over the core, 15 um in the bank and
21 um at the top. A cluster is placed in each grid square whose rows are free
of macros and placement blockages over at least a quarter of the square, at
the free point nearest the square's centre, so clusters follow the standard
cells wherever they sit, in the spine and the east channel at the top. The
soft blockages in front of the SRAM pin edges and in the west channel keep
their room for repair's buffers, so no grid cluster stands there. The grid
gives no cluster to a square that is mostly macro, so a register in the
strip beside a bank's outer edge, or one that legalization puts into the
west channel, can lie far from every cluster. After the grid, each register
farther than one pitch from every cluster therefore gets a cluster of its
own at the row point nearest it outside the hard blockages, which leaves
0.2 pitches for the moves of legalization, repair and the tree. The pitches
give about 1.5% of each level's standard-cell area.

======= ===== ======== ======== =========== =========== ========== ========
level   pitch clusters cells    share of    share of    farthest   bound
                                cells       cell area   register
======= ===== ======== ======== =========== =========== ========== ========
bank    15 um 45       585      2.32%       1.24%       12.3 um    18 um
top     21 um 64       832      1.55%       1.26%       19.4 um    25.2 um
======= ===== ======== ======== =========== =========== ========== ========

The shares and distances are those of the routed levels bank-24 and
top-45, where the second rule added one cluster in the bank and four at the
top. The bound on the distance from any register to the nearest cluster's
tie cell is 1.2 pitches. The area share must stay between 1% and 2%.

Every spare input is tied low through the cluster's tie cell, never to a
rail, so an ECO frees an input by changing a connection, and the outputs
are left open. The spare flop is a scan flop on ``clk_core`` with its scan
enable on ``scan_en`` and only ``D`` tied. The clock tree reaches it and the
scan stitch puts it on a chain like any other flop, so the scan check holds
it too, and it is not marked don't-touch, because a don't-touch flop stops
the tree builder. Repair may therefore size it up or take its LVT twin
(in top-45, 10 of the 64 spare flops are ``SDFHx2`` to ``SDFHx4``, and in
bank-24 one of 45 is ``SDFHx4``). Every
other spare and each tie net are don't-touch, because repair removes a
buffer that drives nothing and splits a tie cell's loads. The spares are
RVT cells, and they count in the SLVT share, the utilization and the power
of their level.

A script of the flow creates the clusters after global placement and ahead
of the scan stitch, as instances named ``spare_N_KIND`` with the tie cell
``spare_N_tie`` on the net ``spare_N_low``. A net must not share a cell's
name, since the sign-off's netlist reader then stops. Repair, the tree and legalization then work around them.
The mix, the pitches and the placement rule were fixed before any change
was mapped onto them, and are not tuned to one. The sign-off needs no entry
for them, since its structure items judge ports. The spare check
(``make check-spares-LEVEL``) holds each routed level to this section: the
mix of each cluster, tied inputs and open outputs of every unused spare,
the flop's clock and scan enable, the shares and the distance.


Single-lane mode
----------------

Release 1.4 adds ``CTRL[1]``, ``SINGLE_LANE``, as a functional change made on
the top's routed layout of release 1.3 (an ECO). The banks, the drain and the
ports are unchanged.

While ``SINGLE_LANE`` is 1, the grouper makes each group of its leader lane
alone, where it otherwise takes every remaining lane on the leader's
half-line. The leader is still the lowest remaining lane, so the lanes of a
half-warp leave in ascending order, one group each. Where two lanes write one
byte, the higher lane's group comes later, and the bank's merge (a hit ORs
the mask and writes the data under it) leaves the higher lane's byte, as
before. A half-warp then takes as many groups as it has participating lanes
(active, with a byte enable set), and the bound of ``4 + k`` edges from
accept to the last write holds with ``k`` that number. With the bit at 0 the
unit behaves exactly as release 1.3.

The grouper reads the bit every cycle. A write of ``CTRL`` is performed at a
``clk_core`` edge, and the bit takes effect from the first group that enters
the group register at a later edge, also within a half-warp that is being
grouped. Either setting keeps the order of the
lanes, and a lane is taken exactly once whichever setting made its group,
so a change in mid half-warp neither loses nor repeats a lane. ``GROUPS``
counts every group sent to the banks, ``HITS`` and ``MISSES`` each group by
its outcome in the bank, and ``HALFWARPS`` the accepted half-warps, in either
mode.

The RTL change sits in two places: the register bit in the core's register
file, and one gate per lane in the grouper, which masks each lane's group
bit with the leader bit of that lane while the mode is on. The remaining-lane
update and the pop follow from the group mask. The mode costs throughput:
a fully coalesced warp takes 32 groups instead of 2, and the workload run
keeps ``CTRL`` at its reset value.

The mode breaks the load path's assumption of a write within 8 cycles of
accept for nearly every store. A fully coalesced half-warp, written at edge
5 with the bit at 0, has its last lane written at edge 20 with the bit at 1,
or at edge 35 behind a queued half-warp, and any half-warp of more than four
lanes misses edge 8. The integration notes therefore tell the owner of the
store check to set the bit only where loads to stored lines wait for
``STATUS.BUSY`` to fall, or by other means. No pipeline at one group a cycle
can write 16 groups within 8 edges.

The ECO is made on the routed top of release 1.3 by a script, with every
other cell and wire in place. Release 1.4 copied the fan-in cones of the 83
registers whose next state the bit reaches (5,814 cells). Release 1.5 makes
the change where it is in the RTL, at the nets of the routed top that
already carry it.

The routed top computes each lane's group bit, its remaining-next bit
(``head_remaining & ~group``), the leader select and the remaining-lane
registers. With the bit set, a lane that remains but is not the leader
leaves the group, so with ``off = single_lane & head_remaining[i] &
~leader[i]`` every net that carries lane i's group bit is cleared by
``off``, and every net that carries its remaining-next bit is set by it.
The skid buffer's valid bits, its clock gates, ``st_ready`` and the pop
follow from the remaining-next bits, and the byte enables of the group
register from the group bits. Synthesis computes the two bits apart in most
lanes and folds some into the pop's AND tree, so a net counts as a point
where it equals one of the two bits (either polarity) on every vector in
which the lane remains, or else on every vector in which the lane remains
behind the leader (lane 1 on top-46, whose remaining-next bit is an AND of
two nets there), and only the first such net on a path is taken.

The pop's test that no lane follows can be spread over nets that no lane
point reaches. The net nearest to that test among those that are low
wherever a lane follows is the pop point, and with the bit set it is also
cleared while any lane remains behind the leader, which is the OR of the
lanes' ``off`` terms. Where synthesis merges the remaining-next bits of
several lanes into one gate outside the pop point's cone, a net that
equals their OR (either polarity) is a merged point, and a select takes
over its loads with the OR of ``head_remaining & ~leader`` over those lanes
while the bit is set. Where a register pin is still wrong after these, a
net of its cone that is high wherever a lane of a set follows, and may be
high elsewhere too, is a covering point, raised by those lanes' ``off``
terms. Covering
points are tried from the pin outward and kept only where they leave fewer
vectors wrong. The points are found by simulating the routed netlist over
8,192 vectors in which the lanes share three half-lines, a quarter of the
lanes with one address bit flipped so that a compare of part of the address
does not pass for the whole, and in a third of which exactly two or three
lanes remain. The edits are then checked on a second set of vectors drawn
apart from the first. The new register's input is built from the patched netlist
over nets that the routed top already has.
The edited netlist is then proven equal to the patched RTL before layout,
and the sign-off's equivalence check proves the routed revision again.

The points are found again on each routed top. On top-46 the patch has 27
lane points in lanes 1 to 15, the pop point, one merged point and two
covering points, where top-45 had 27 lane points alone. Each point keeps its
driver, and a two-input gate (AND2 for a cleared bit, OR2 for a set one)
takes over its loads, because the point's net arrives late and the lane's
``off`` term early. The term is one three-input gate per lane and polarity (OR3 or NOR3
of the bit's inverted output, the lane's inverted remaining flop and its
leader net). Where the top has no net of a lane's leader bit, a net that
is high while no lower lane remains serves in the term alike, and an AND
tree of the lower lanes' inverted remaining flops makes it if the top has
none (lane 9 on top-46). The register is a scan flop stitched into the
chain after the register file's ``enable``, with one gate on its input.
The released ``CTRL`` reads 0 in bit 1, so the read-back is two gates at
the pin of ``read_data[1]``'s input cell that carries the selected bit,
which gains the ``CTRL`` decode and the new bit, and no cell is removed.

The new cells are placed at the mean place of the pins that they join (a
point's gate at that of the point's net and its loads) on sites freed by
removing the fill around them and beside the drivers of the nets that they
read, with every start cell locked, and the fill is put back. Repair may
change only the new cells and the nets that they drive or read, so a start
net that a new cell reads may take a buffer but its driver keeps its size.
New cells also stay off sites under clock wires on M1 and M2 near their
places, so that no clock net is routed again to make way for them. Only the
touched nets and the nets whose wires cross a new cell on M1 or its pins on
M2 are routed again, while every other wire is held as special wiring.
Where a marker is left once the held wires are back, the nets that it names
are routed again with every other wire held, at most twice.

=================== ======= ==============================================
figure              bound   derivation
=================== ======= ==============================================
cells added         108     the patch as written on top-45 (53 gates
                            and the register) and at most one repair cell
                            for each, which the patch on top-46 (85 gates
                            and the register) also meets
cells removed       0       every point keeps its driver and the
                            read-back keeps ``read_data[1]``'s input
start cells moved   0
=================== ======= ==============================================

The nets routed again are recorded against the touched nets (record
"Single-lane patch" in runs/).

A smaller patch of the same kind was tried before release 1.4 and not kept.
It copied the patched cones of three registers (1,455 cells) where the
points found then did not cover them, and kept the released cones and their
wires. Its cells fell where the released cones sit, in the west half of the
spine's middle, and about 1,870 routed nets that they reuse stretched from
10.8 to 43.9 mm of wire at placement, so global routing overflowed there by
5,451 tracks. The patch has no such cone, because the
lane points, the pop point and the merged and covering points cover every
changed register.


Count hold
----------

Software reads the seven counters with seven register accesses, about eight
``cfg_clk`` cycles each, and the counters move in between. ``CTRL[2]``,
``COUNT_HOLD`` (reset 0, read-write), holds all seven while it is 1, so that
one snapshot can be read. It is a metal-only change of the routed top of
release 2.0, made with that top's spare cells (revision ``scu_meco``). The
banks, the ports and every other register are unchanged.

Each counter adds its event at an update edge, which lies one or more edges
after the event, because the events pass through flops and the banks'
events are summed a cycle ahead of their counters.

============= =========================================== ==================
counter       event at edge E                             update edge
============= =========================================== ==================
``HALFWARPS`` a half-warp is accepted (``st_valid`` and    E + 1
              ``st_ready`` sampled high)
``STALLS``    ``st_valid`` sampled high, ``st_ready`` low  E + 1
``FLITS``     ``l2w_valid`` sampled high                   E + 1
``GROUPS``    a group is launched, that is E raises the    E + 1
              bank's group valid
``HITS``      E raises a bank's hit pulse                  E + 3
``MISSES``    E raises a bank's miss pulse                 E + 3
``EVICTIONS`` E raises a bank's eviction pulse             E + 3
============= =========================================== ==================

A write that changes ``COUNT_HOLD`` from 0 to 1 is performed at edge W, and
the write that changes it back at edge C. A write that leaves the bit as it
is moves neither edge. Every counter takes the events whose update edge is W
or earlier, or later than C, and drops those whose update edge lies after W
up to C. The dropped events are not counted later. A read performed while
the bit is 1 returns the value that the counter had after edge W, and so do
all later reads until edge C. A write of ``CTRL`` writes ``ENABLE`` and
``COUNT_HOLD`` together, and ``rst_core_n`` clears both the bit and the
counters. In this revision ``CTRL[1]`` reads as 0 and ignores writes, since
the single-lane mode is the other revision's.

A hold set in traffic cuts the counters at different points of a store's
life. The four or so groups between the group bus and their hit or miss
pulse at edge W are counted in ``GROUPS`` but not in ``HITS`` or
``MISSES``, so their sum falls below ``GROUPS`` for good. A clear in
traffic does the reverse for the groups in flight at edge C, whose hits
and misses are counted without them, so a hold set and cleared in traffic
may leave the sum below, equal to or above ``GROUPS``. The rule of the
register map that the sum equals ``GROUPS`` once the banks have taken every
group therefore holds only where every hold was set and cleared while
``STATUS.BUSY`` was 0. With the unit idle at W and at C, each counter is
exactly the count of its events outside the hold. The testbench checks
exact counts across such an idle hold, and checks in traffic that every
counter read while the bit is 1 returns one value, which lies between the
counts of the edges that W can be from the ports.

In the RTL the bit is a register beside ``ENABLE`` in the core's register
file, and each counter loads its sum only while the bit is 0. In the layout
each event register's output is gated on its way to the adder, so that a
held counter adds zero. The scan flops have only an inverted output, so the
gate forms ``QN | hold`` for each of the 13 event bits (the four single
events and the three bits of each bank sum), and the edited netlist is
proven equal to the RTL's load enable. The read-back joins the ``CTRL``
decode and the bit at the pin of ``read_data[2]``'s input cell that carries
the selected bit, and where that pin also holds the register between
accesses (an OAI21 on top-46) the term takes a net of the access as well. The change is written as a patch of the RTL and one of the
testbench (eco/), which ``make`` applies to copies.


Sizes and margins
-----------------

Bank outline
~~~~~~~~~~~~

The 52% utilization is that of the routed bank, so the outline is sized from
the routed area, not the synthesized one. About 4,800 um2 of synthesized
cells and SRAMs (the eight SRAMs are 1,873 um2 of it) grow to about
5,550 um2 with scan, taps, the clock tree, repair and SRAM hold buffers. At
52% that is about 10,700 um2, which at 1.5:1 is about 84 x 127 um. The first
full pass measures the routed area, and the outline is frozen at RTL freeze.

The first full pass measured more. Its routed bank held 6,788 um2 of cells
and SRAMs, 53.3% of a core of 12,740 um2 (run bank-6). We aim at about 51%,
which leaves room under 52% for the spread between runs, so the core needs
about 13,300 um2. The frozen outline is 96.12 x 144.18 um (1,780 sites by
534 rows, 13,859 um2), with a core of 93.96 x 142.02 um.

Die
~~~

Two banks and the spine give a width of about 84 + 90 + 84, and two banks and
a channel of 11 to 12 um a height of about 127 + 12 + 127. The die is about
260 x 265 um on paper. With the frozen bank outline, a spine of 90.4 um,
a channel of 11.53 um and 5.18 um at each side for the intake port buffers,
the frozen die is 293.004 x 304.29 um (89,159 um2, aspect 0.96).

Timing
~~~~~~

Setup is timed at SS, 0.63 V, 100 C with 5% OCV and 28 ps of uncertainty,
hold at FF with 8 ps. The SRAM has only a typical view, so its arcs carry a
10% derate and figures that rest on it are estimates. Placed setup slack must
be at least 70 ps and post-tree slack at least 35 ps, from one flow script set
for both levels.

The port budgets leave the following inside the unit.

================================== ============ ================
path                               port budget  left for the unit
================================== ============ ================
intake and flush input to flop     330 ps       579 ps
flop to ``st_ready``, flush, L2    470 ps       439 ps
``rret_in`` to pass-through stage  470 ps       439 ps
pass-through stage to ``rret_out`` 375 ps       534 ps
register port                      45% of 10 ns 5.47 ns
================================== ============ ================

The group bus from the placement register to the bank's input register, the
victim buses from the bank's output flops to the drain, and the victim
requests into the top are full cycles from flop to flop. After uncertainty and
the placed margin each has 839 ps for clock-to-output, wire and setup. The
longest is a south bank's victim bus to the drain at the north end of the
spine, about 200 um. ``grp_ready`` also leaves a bank flop, but in the top it
selects the grouper's stall, which reaches the skid buffer's clock-gate
enables and ``st_ready``. It is timed with the rest of the top's logic and
has no budget of its own.

Wire estimates
~~~~~~~~~~~~~~

Before detailed routing the flow estimates wires in two ways. Placement, the
clock tree and their repairs price each net's Steiner tree with single
values per micron, a resistance for each direction and one capacitance.
Global routing and the repair behind it price each net's global route layer
by layer, with a resistance and capacitance for each layer and a resistance
for each via. Both come from one fit to the extraction of the routed levels,
and the single values are what the layer table gives on the global routes
per micron of drawn wire.

The specification's layer RC target (capacitance within 8% on nets over
20 um, worst setup slack within 15 ps) is judged on the estimate of the
route stage, as its repairs left it after their last incremental route.
That is the last estimate that the flow acts on before detailed routing,
and the detailed router follows those global routes. The stage writes the
estimate at the slow corner and each net's pin count, and the RC check
reads it into the final netlist and times it against the extraction in one
session. Nets whose pins changed after the route stage (antenna diodes of
detailed routing) are left out and counted. The check prints the single
values on the placement and a global route of its own beside the judged
figures, and clock and signal nets apart.

The target is judged against the sign-off's extraction. The flow writes its
own SPEF with the same extractor, rules and via resistance from the
exported DEF, so the two files are equal, and the project's check
``check-extraction-LEVEL`` holds them within 1% of capacitance and 2 ps of
worst setup slack. The layout tool's own extractor, which the flow used
before, read 5.1% (bank) and 5.9% (top) more capacitance on nets over
20 um from the same layout and rules, and put the top's worst setup slack
9.5 ps below the sign-off's. The views, the flat check, the port clock
check and the hand-off SPEF read the flow's file.

The layer table is fitted to the signal nets alone. The clock tree's trunks
carry a double-spacing rule, and neither estimate can price them apart. On
global routes the layout tool prices every net by the layers of its route,
and a clock value of the single values changed no clock net's estimate in
either of its estimate modes, so the trunks get a signal wire's capacitance
(28% high against the extraction, where the signal nets are within 2%). On
the placement it prices the trunks by their routing layers too, and reads a
clock value only when its whole estimate is switched to gcell centers,
which changes every global-route estimate as well. The check therefore gives what the clock nets' error
costs at each stage, as the slack with the clock nets' extracted wires in
place of their estimate.

Throughput
~~~~~~~~~~

The intake and grouper run at one group a cycle and the drain at one flit a
cycle. With 32 credits and a NoC stop that returns each credit 24 cycles after
its flit, the credit loop is shorter than the credit count, so the drain is not
credit-bound. A drain at 0.91 flits a cycle would still look like 2.00 cycles
per warp over a short stream, because the banks and the drain FIFO buffer
about 196 flits. The workload run therefore first withholds credits until the
intake stalls, so that every slot and the drain FIFO are full, and then
returns each credit 24 cycles after its flit. Over the next 4,000 warps it
prints ``FIGURE cycles_per_warp X``, the cycles from the first to the last
accepted half-warp, inclusive, divided by the warps. The specification's limit
is 2.00.

Entries
~~~~~~~

``ENTRIES`` may be 8 to 15, and 12 is planned. Each bank should come near
20,000 cells and the top near 19,000. The bank was synthesized at the slow
corner with each of three values, and 12 came nearest, so it stays the
default.

========= ============ ========== ============================
ENTRIES   bank cells   registers  cell and SRAM area (um2)
========= ============ ========== ============================
8         18,219       8,792      5,102
12        20,172       9,460      5,403
15        22,042       9,961      5,653
========= ============ ========== ============================

The counts include the eight SRAMs. With ``ENTRIES`` = 12 the released bank
synthesizes to 20,163 cells with its SRAMs, and the top to 33,348 cells of
its own beside the four banks and nine SRAMs, far above the 19,000 estimate
and below the 38,000 ceiling. We assign each logic cell to the unit whose
registers it feeds:

=================== ======== ==========================================
unit                cells    where they go
=================== ======== ==========================================
intake, grouper     12,054   two skid entries of 1,202 bits, the head's
                             120 half-line compares of lane pairs
placement           9,745    byte selection of 16 lanes into 64 bytes
drain               5,004    64-entry address FIFO, arbiter, return select
pass-through        1,632    two stages of 544 bits
register port       1,311    counters and the register interface
to output ports     3,568    paths that end at a port
=================== ======== ==========================================

The reset synchronizers and the flush handshake take the remaining 28
cells. Synthesis flattens the top, so the split follows the register names
and is approximate.

Other limits
~~~~~~~~~~~~

SLVT cells may be at most 28% of each level. The generated technology set-up
removes SLVT flops, the smallest buffers and inverters, and every cell but RVT
and LVT from clock trees.


Protocol models
---------------

Ordering is a main job of the unit, so two Murphi models come before the bank
and drain RTL. One covers the flush handshake, the credit link and the victim
reads as messages. The other follows the bank pipeline cycle by cycle with its
entries, slots, victim queue and drain reads, and only the stalls and bypasses
given here. They check that the last store to each byte wins, that the flits
of a line leave in order, that no slot is reused before its drain read and
that nothing deadlocks. ``make model`` runs them. Their sizes and what they
leave out are stated in the models.
