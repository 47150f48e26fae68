Interface of the store coalescing unit
======================================

The store coalescing unit (``scu``) takes half-warp stores from the load-store
unit, merges them by 128-byte line in four write-combining banks
(``scu_bank``, instances ``u_bank0`` to ``u_bank3``) and sends the written
bytes of evicted lines to the L2 over a credit link. It also carries the SM's
L2 read-return bus through two register stages. This note gives everything
that is seen at the ports and registers of ``scu`` and of the bank partition,
so that a testbench can be written from it alone. The design itself is
described in the specification.

Edges are rising edges of the named clock. A signal is *sampled high at edge
n* when it is high in the cycle that ends at edge n. Edges of the store path
are counted from the edge at which a half-warp is accepted (edge 0).


Ports
-----

Every port of ``clk_core`` and ``cfg_clk`` is timed against an external
register with the budget given below, driven by ``BUFx2_ASAP7_75t_R`` and
loaded with 5 fF. An input budget is the delay outside the unit from the
launching edge to the pin, and an output budget the time that the outside
needs from the pin to the capturing edge.

=============== === ===== ========= ======== ==============================================
port            dir width clock     budget   note
=============== === ===== ========= ======== ==============================================
``clk_core``    in  1                        core clock, period 937 ps
``cfg_clk``     in  1                        register port clock, period 10 ns, asynchronous
``rst_core_n``  in  1     async              core reset, active low, also the L2 link reset
``rst_cfg_n``   in  1     async              register port reset, active low
``st_valid``    in  1     clk_core  330 ps
``st_ready``    out 1     clk_core  470 ps   from a flop
``st_active``   in  16    clk_core  330 ps   lane i at bit i
``st_addr``     in  608   clk_core  330 ps   lane i at ``[38*i +: 38]``, word address
``st_data``     in  512   clk_core  330 ps   lane i at ``[32*i +: 32]``
``st_be``       in  64    clk_core  330 ps   lane i at ``[4*i +: 4]``
``flush_req``   in  1     clk_core  330 ps   four-phase
``flush_ack``   out 1     clk_core  470 ps   from a flop
``l2w_valid``   out 1     clk_core  470 ps   one flit per edge while high, from a flop
``l2w_addr``    out 34    clk_core  470 ps   half-line address ``addr[37:4]``
``l2w_data``    out 512   clk_core  470 ps
``l2w_mask``    out 64    clk_core  470 ps   never all zero while ``l2w_valid`` is high
``l2w_credit``  in  1     clk_core  470 ps   one credit returned per edge sampled high
``rret_in``     in  544   clk_core  470 ps
``rret_out``    out 544   clk_core  375 ps   ``rret_in`` two edges later
``csr_req``     in  1     cfg_clk   4.5 ns   four-phase
``csr_we``      in  1     cfg_clk   4.5 ns   1 for a write
``csr_addr``    in  16    cfg_clk   4.5 ns   byte address, word aligned
``csr_wdata``   in  32    cfg_clk   4.5 ns
``csr_ack``     out 1     cfg_clk   4.5 ns   from a flop
``csr_rdata``   out 32    cfg_clk   4.5 ns   from flops, valid while ``csr_ack`` is high after a read
``scan_en``     in  1     both      2.0 ns   0 in functional operation
``test_mode``   in  1     both      2.0 ns   0 in functional operation
``scan_in``     in  40    both      2.0 ns   scan chain inputs
``scan_out``    out 40    both      2.0 ns   scan chain outputs, tied low in the RTL
=============== === ===== ========= ======== ==============================================

The register port budgets are 45% of the ``cfg_clk`` period. The scan budgets
apply in the shift mode, in which both clocks run at 5 ns.


Addresses and bytes
-------------------

A lane carries a 38-bit address of a 32-bit word, so the byte address is
``{addr, 2'b00}``. The fields used by the unit are listed below.

========================== ================ ======================================
field                      bits of ``addr`` use
========================== ================ ======================================
line (128 bytes)           ``[37:5]``       unit of merging, one entry per line
bank                       ``[6:5]``        bank that holds the line
bank tag                   ``[37:7]``       31-bit tag compared in the bank
half-line address          ``[37:4]``       ``l2w_addr``, unit of a flit
half                       ``[4]``          ``l2w_addr[0]``
word in the half-line      ``[3:0]``
========================== ================ ======================================

Consecutive lines go to consecutive banks. ``l2w_addr`` is
``{tag, bank, half}``, so its bits ``[2:1]`` name the bank that sent the flit.

Byte ``j`` (0 to 63) of a half-line is byte ``j % 4`` of word ``j / 4``. It is
carried in ``l2w_data[8*j +: 8]`` and enabled by ``l2w_mask[j]``. Lane ``i``
with byte enable ``st_be[4*i + b]`` set writes ``st_data[32*i + 8*b +: 8]``
into byte ``j = 4*addr[3:0] + b`` of its half-line.

A lane takes part in a store only if ``st_active[i]`` is 1 and at least one
of its four byte enables is set. Other lanes are ignored, whatever their
address and data.


Store intake
------------

The intake is a valid/ready port. A half-warp is accepted at every
``clk_core`` edge at which ``st_valid`` and ``st_ready`` are both sampled
high. The intake does not require ``st_valid`` or the payload to be held while
``st_ready`` is low, and it samples the payload only at an accepting edge.

``st_ready`` is a plain flop. It is low in these cases:

* the two-entry skid buffer has no room for a further half-warp
* ``CTRL.ENABLE`` is 0
* ``flush_req`` was sampled high at the previous edge (see Flush)
* the core logic is in reset or about to be reset (see Resets)

Every accepted half-warp counts in ``HALFWARPS``, including one in which no
lane takes part. Such a half-warp is dropped and forms no group. Every cycle
that ends with ``st_valid`` high and ``st_ready`` low counts in ``STALLS``.

A bank that runs short of free slots or victim-queue room holds its
``grp_ready`` low. The grouper then waits, the skid buffer fills and
``st_ready`` falls. No accepted store is ever dropped.


Grouping and merging
--------------------

The grouper splits each half-warp into groups, one per half-line that its
lanes touch, at one group per cycle. The leader of a group is the lowest lane
not yet grouped, so the groups of a half-warp leave in the order of their
lowest lanes. Each group is placed into a 512-bit half-line with a 64-bit byte
mask and sent to the bank of its line.

While ``CTRL.SINGLE_LANE`` is 1, each group holds its leader lane alone, so a
half-warp makes one group for each lane that takes part, in ascending lane
order. A lane that shares a byte with a lower lane is then in a later group,
and its byte is still the one written. Every count below and in the register
map counts these groups as any other: ``GROUPS`` rises by the lanes that take
part, and each group counts once in ``HITS`` or ``MISSES``. A change of the
bit between two groups of one half-warp leaves the lanes' order as it is, and
every lane that takes part is in exactly one group. With the bit at 0 the
unit groups exactly as described above.

A bank holds ``ENTRIES`` write-combining entries (the parameter of
``scu_bank``). The testbench must read it from the design, not assume it. A
group whose line is held by a valid entry hits, and its bytes are written over
the entry's bytes under its mask. A group that misses takes a free entry, or,
if every entry is valid, evicts the oldest entry in allocation order and takes
its place. Lines stay in their entries until they are evicted by a miss or by
a flush, so a testbench must flush before it compares the L2 image.


Accept-to-write latency
-----------------------

The pipeline of a single group is:

==== ========================================
edge stage
==== ========================================
0    accepted into the skid buffer
1    group register
2    placement register
3    bank input register
4    match and allocate, SRAM write registered
5    written into the bank SRAM
==== ========================================

In this section ``k`` is the number of groups of a half-warp, which while
``CTRL.SINGLE_LANE`` is 1 is the number of lanes that take part.

A half-warp of ``k`` groups accepted into an empty skid buffer with an idle
grouper has its group ``j`` (``j`` = 1 to ``k``, in leader order) written into
the bank SRAM at edge ``4 + j``. Its last group is written at edge ``4 + k``,
so the 8-cycle bound of the load path's store check holds for ``k`` up to 4.
A half-warp with a 32-byte stride (``k`` = 8) completes at edge 12, one with a
64-byte stride (``k`` = 16) at edge 20.

Behind queued half-warps the wait adds every group ahead. For half-warp ``n``
accepted at edge ``a(n)`` with ``k(n)`` groups, the edge ``g(n)`` at which its
first group enters the group register is::

    g(n) = max(a(n) + 1, g(n-1) + k(n-1))

and its group ``j`` is written at edge ``g(n) + j + 3``, its last at
``g(n) + k(n) + 3``. A half-warp in which no lane takes part counts here with
``k`` = 1 and writes nothing. The formula is exact while ``grp_ready`` of every
bank that the groups go to is high and no flush is in progress. The testbench
asserts it on back-to-back multi-group half-warps, watching the write port of
the SRAM model.

A half-warp is accepted only while the second skid entry is empty, and the
head entry has then made at least its first group, so at most 15 groups are
ahead. The last write of a half-warp accepted at edge 0 therefore comes no
later than edge ``19 + k``, which is edge 35 for ``k`` = 16, while
``grp_ready`` is high. The testbench asserts this bound on every back-to-back
half-warp.


L2 credit link
--------------

A flit is sent at every edge at which ``l2w_valid`` is sampled high. There is
no ready. ``l2w_addr``, ``l2w_data`` and ``l2w_mask`` are valid only with
``l2w_valid`` and come from flops. A credit is returned at every edge at which
``l2w_credit`` is sampled high.

The live credit count starts at ``CREDIT_INIT``, drops by one for every flit
and rises by one for every credit returned. It takes a flit at the edge at
which ``l2w_valid`` rises for it, one edge before the flit is sampled, and a
credit at the edge after the one that samples it. The unit sends a flit only
while the count is above 0. A credit sampled at edge C therefore lets the
next flit be sampled at edge C + 3 at the earliest, and with the count at 0
and flits queued it is sampled exactly then. The testbench checks, at every edge, that the flits sent
minus the credits returned never exceed ``CREDIT_INIT``. The NoC stop must
return at most one credit per flit, and no earlier than the edge after that
flit.

An example with ``CREDIT_INIT`` = 2, flits queued and each credit returned
two edges after its flit:

==== =========== ============ =================
edge l2w_valid   l2w_credit   flits outstanding
==== =========== ============ =================
1    1           0            1
2    1           0            2
3    0           1            1
4    0           1            0
5    0           0            0
6    1           0            1
7    1           0            2
8    0           1            1
==== =========== ============ =================

With flits queued, the drain sends one flit every cycle as long as each
credit comes back within ``CREDIT_INIT`` - 3 edges of its flit, which is 29
edges at 32 credits.

Each evicted line with written bytes is sent as one flit for each half-line
with a non-empty mask, half 0 before half 1. Every masked byte of a flit
carries the last value written to that byte before the line was evicted.
Unmasked bytes are don't-care and the testbench compares masked bytes only.


Order of flits
--------------

==================================================== =======================================
flits                                                order
==================================================== =======================================
the two halves of one eviction                       half 0, then half 1
lines evicted from one bank, a line evicted twice    eviction order
lines of different banks                             free, set by the drain's round-robin
==================================================== =======================================

The drain grants one half-line read a cycle, round robin over the eligible
banks in the order 0, 1, 2, 3, and flits leave in grant order. After a core
reset bank 0 comes first. So when every bank presents its first victim in one
cycle (a flush that evicts one line in each bank, say), the first flit after
the reset comes from bank 0.

A testbench that applies every flit's masked bytes to an L2 image in the order
of arrival, and then flushes, must find the image equal to that of all
accepted stores applied in order of acceptance, within a half-warp with the
highest lane last.


Flush
-----

Flush is a four-phase handshake on ``clk_core``:

#. The environment raises ``flush_req`` and holds it high until it samples
   ``flush_ack`` high.
#. Let F be the first edge at which ``flush_req`` is sampled high. A store
   accepted at F or before belongs to the flush. ``st_ready`` is low from F
   on, so no store is accepted after F while ``flush_req`` stays high.
#. Every bank evicts its valid entries and the drain sends their flits, as far
   as credits allow.
#. ``flush_ack`` rises once every store of the flush has been sent on the L2
   link and the skid buffer, the grouper, the group bus, every bank and the
   drain are empty.
#. The environment lowers ``flush_req``. ``flush_ack`` falls no later than the
   second edge after ``flush_req`` is first sampled low.
#. ``flush_req`` may rise again once ``flush_ack`` has been sampled low.

Stores accepted after ``flush_req`` falls do not belong to the flush. A flush
with no credit left waits for credits, and ``flush_ack`` stays low meanwhile.


Register port
-------------

The register port is a four-phase request/acknowledge on ``cfg_clk``. The
registers themselves live in ``clk_core``.

#. The requester sets ``csr_addr``, ``csr_we`` and, for a write,
   ``csr_wdata``, and raises ``csr_req``. It holds all four until it samples
   ``csr_ack`` high.
#. The port takes the request at the first ``cfg_clk`` edge that samples
   ``csr_req`` high while the port is idle, and captures ``csr_we``,
   ``csr_addr`` and ``csr_wdata`` at that edge. The port is idle when the
   previous access has returned from ``clk_core``, ``csr_ack`` is low and
   ``csr_req`` has been sampled low since the previous acknowledge.
#. The access is performed in ``clk_core`` at exactly one edge, the third
   after the ``cfg_clk`` edge that takes the request, or the fourth where
   the synchronizer's first flop misses it. ``csr_ack`` rises at a
   ``cfg_clk`` edge afterwards. After a read, ``csr_rdata`` holds
   the value read at the perform edge while ``csr_ack`` is high.
#. The requester lowers ``csr_req``. ``csr_ack`` falls at the first
   ``cfg_clk`` edge that samples ``csr_req`` low.
#. A new request may start once ``csr_ack`` has been sampled low.

Every request is performed once and acknowledged once, and ``csr_ack`` is
high only while the request that it answers is held on ``csr_req``. With
neither reset asserted, ``csr_ack`` rises no later than the eighth
``cfg_clk`` edge after ``csr_req`` is first sampled high. Resets below says
which request is performed after a reset.

``csr_addr[1:0]`` must be 0. A read of an unmapped address returns 0 and a
write to it, or to a read-only register, is ignored. Bits not listed in the
map read as 0 and ignore writes. A counter read returns its value at the edge
at which the read is performed. Counters are 32 bits and wrap.


Register map
------------

======= =============== ====== ===== ===================================================
address name            access reset meaning
======= =============== ====== ===== ===================================================
0x00    ``CTRL``        rw     0x1   [0] ENABLE, the intake accepts only while it is 1;
                                     [1] SINGLE_LANE, each group is one lane while it is 1;
                                     [2] COUNT_HOLD, the seven counters hold while it is 1
0x04    ``CREDIT_INIT`` rw     32    [6:0] credits of the NoC stop, 1 to 127, written as below
0x08    ``CREDIT_LIVE`` ro     32    [6:0] the live count (see L2 credit link)
0x0C    ``STATUS``      ro     0     [0] BUSY, [1] FLUSHING
0x10    ``HALFWARPS``   ro     0     accepted half-warps
0x14    ``GROUPS``      ro     0     groups sent to the banks
0x18    ``HITS``        ro     0     groups that hit, summed over the banks
0x1C    ``MISSES``      ro     0     groups that missed, summed over the banks
0x20    ``EVICTIONS``   ro     0     evicted valid entries, by miss or flush
0x24    ``FLITS``       ro     0     flits sent on the L2 link
0x28    ``STALLS``      ro     0     cycles with ``st_valid`` high and ``st_ready`` low
======= =============== ====== ===== ===================================================

After a write that clears ``CTRL.ENABLE``, no store is accepted later than
the first edge after the write is performed. Stores already accepted complete
as usual.

``CTRL[1]`` and ``CTRL[2]`` are changes made after the base release, each
in a revision of its own: ``SINGLE_LANE`` in ``scu_eco`` and ``COUNT_HOLD``
in ``scu_meco``. In a revision without the bit, it reads as 0 and ignores
writes. A write of ``CTRL`` sets every bit that the revision has. A change of ``CTRL.SINGLE_LANE`` takes
effect from the first group that enters the group register at an edge after
the write is performed, also within a half-warp that is being grouped (see
Grouping and merging). Seen from the ports, the write is performed at a
``clk_core`` edge no earlier than the third after the ``cfg_clk`` edge that
first samples ``csr_req`` high, and before ``csr_ack`` rises. Exactly one
switch lies in that window: every group sent to the banks before it is made
in the old mode and every later one in the new, which a bench can tell from
the group bus at the banks' ports.

While ``CTRL.COUNT_HOLD`` is 1, the seven counters hold their values. A
counter adds each event at an update edge, one edge after the edge E at
which the event is sampled at a top port (``HALFWARPS``, ``STALLS``,
``FLITS``) or at which a group is launched to a bank (``GROUPS``), and three
edges after the edge that raises a bank's hit, miss or eviction pulse
(``HITS``, ``MISSES``, ``EVICTIONS``). With the write that changes the bit from 0 to 1 performed at
edge W and the write that changes it back at edge C (a write that leaves
the bit as it is moves neither), every event whose update edge lies after W
up to C is dropped and never counted, and every other event is counted. A
counter read while the bit is 1 returns the value that the counter had
after edge W. ``rst_core_n`` clears the bit. Seen from the ports, an event
of ``HALFWARPS``, ``STALLS`` or ``FLITS`` sampled at edge E is therefore
counted if E + 1 is at most W or after C.

A hold set while stores are in flight drops the hits and misses of the
groups already counted in ``GROUPS``, and a clear in flight counts the hits
and misses of groups that ``GROUPS`` dropped, so ``HITS`` plus ``MISSES``
can then differ from ``GROUPS`` for good. The rule that their sum equals ``GROUPS`` holds
where every hold was set and cleared while ``STATUS.BUSY`` was 0.

A write to ``CREDIT_INIT`` takes effect at the edge at which it is performed,
on ``CREDIT_INIT`` and on the live count together, only if the live count
equals ``CREDIT_INIT`` and the drain is empty, that is from the second edge
after the last credit is sampled.
Otherwise it is ignored, and a read shows the old value. The write is still
acknowledged. A write of 0 is ignored as well, because with no credit a
flit would wait in the drain for ever, every later write would be refused and
a flush would never complete.
``rst_core_n`` restores 32.

``BUSY`` is 1 while any accepted store has not yet been sent on the L2 link,
that is while a store is in the skid buffer, the grouper, the group bus, a
bank entry or victim queue, or the drain. ``FLUSHING`` is 1 from edge F (see Flush)
until ``flush_ack`` falls. Every group
counts once in either ``HITS`` or ``MISSES``, so their sum equals ``GROUPS``
once the banks have taken every group.


Read-return pass-through
------------------------

``rret_out`` after edge n equals ``rret_in`` sampled at edge n - 1, so the bus
is delayed by exactly two ``clk_core`` register stages. These registers have
no reset, and the pass-through keeps working during a reset of either domain.
After power-up ``rret_out`` is unknown until the second edge.


Requests that meet
------------------

============================================ ==========================================================
case                                         outcome
============================================ ==========================================================
two lanes of one half-warp write one byte    the highest lane's byte is written
two groups write one line                    the later group's bytes win, and the second hits if
                                             the line's entry is still valid
two half-warps to one line, back to back     the second hits the entry allocated by the first,
(the halves of a coalesced warp)             one cycle later, and the line leaves as one eviction.
                                             While ``CTRL.SINGLE_LANE`` is 1 the first takes one
                                             group a lane, so the second's first hit comes after
                                             the first's last group
a store to a line whose victim is still      it misses and allocates a new entry and slot. The
draining                                     old victim's flits leave first, so a line evicted
                                             twice leaves in eviction order
flush with stores in flight                  every store accepted at edge F or before is sent
                                             before ``flush_ack`` rises (see Flush)
active lane with no byte enable set          takes no part. A half-warp with no lane taking part
                                             is accepted, counted and dropped
register access during either reset          not taken or acknowledged while the logic is in
                                             reset. After a core reset a held request is
                                             performed if it was not performed before, and a
                                             cfg_clk reset ends it (see Resets)
``CREDIT_INIT`` write with flits             ignored (see Register map)
outstanding or the drain not empty
flits of lines in different banks            leave in any order
store while ``CTRL.ENABLE`` is 0             not accepted, the cycle counts in ``STALLS``
groups of one line while a flush evicts      each group counts once in ``HITS`` or ``MISSES``, and
                                             which of the two is free, because a group may meet
                                             the line's entry before or after its eviction. The
                                             bytes written are as in any other order
============================================ ==========================================================


Resets
------

Both resets are asserted asynchronously and active low. Each is synchronized
into its own clock by two flops, for assertion and release alike, so every
port changes only at a clock edge. Both clocks run without stopping, during
reset too.

Reset of ``clk_core``
~~~~~~~~~~~~~~~~~~~~~

Let R be the first ``clk_core`` edge at which the synchronized ``rst_core_n``
is seen. This is the third edge after ``rst_core_n`` falls, or the fourth if
the first edge misses it.

* ``st_ready`` and ``l2w_valid`` are low from edge R.
* The rest of the top's core logic is reset at edge R + 1 and the banks at
  edge R + 2, because each bank registers the reset once more. The skid
  buffer, grouper, group bus, bank entries, victim queues and drain are
  emptied, and every register takes its reset value. The group bus carries
  no valid from edge R + 1, so the banks' last cycle takes nothing new.
* A store accepted at edge R or before that has not been sent on the L2 link
  is lost. Flits sent before R were sent.
* ``rst_core_n`` is also the L2 link's reset. The NoC stop is reset with it,
  and the live count reloads to 32. Credits sampled while the core is in reset
  are ignored.
* ``flush_ack`` is low from edge R + 1 and a flush in progress is abandoned.
  A ``flush_req`` still high when the core logic leaves reset starts a new
  flush.
* ``STALLS`` counts a stall cycle from edge R on only if it is sampled at
  the fourth ``clk_core`` edge after ``rst_core_n`` rises or later (the
  fifth if the first edge misses the release). With ``flush_req`` low,
  ``st_ready`` is high by then.
* A synchronizer of ``rst_core_n`` into ``cfg_clk`` holds ``csr_ack`` low
  from the first ``cfg_clk`` edge that sees the reset until it sees the
  release, and no request is taken meanwhile.
* A request performed at edge R or before is not performed again. Its
  ``csr_ack`` can still rise at a ``cfg_clk`` edge before the synchronizer
  sees the reset, that is at the first two edges after ``rst_core_n`` falls
  (three if the first misses it). Otherwise it rises after the reset, if
  ``csr_req`` is still held. Either way a read returns the value at its
  perform edge. A write performed at R or before is undone by the reset.
* A request that was taken but not performed by edge R, or that is raised
  during the reset, is performed once after the reset and acknowledged.
* A request that was acknowledged before the reset and is still held is not
  performed or acknowledged again.

After ``rst_core_n`` rises, ``st_ready`` rises no later than the eighth
``clk_core`` edge, provided ``flush_req`` is low.

Reset of ``cfg_clk``
~~~~~~~~~~~~~~~~~~~~

* ``csr_ack`` falls at the first ``cfg_clk`` edge that sees the synchronized
  ``rst_cfg_n``, and the request to ``clk_core`` is cleared at the next.
* The core registers keep their values and the store path, the L2 link and the
  pass-through are not affected.
* An access already performed in ``clk_core`` stands. A request that had not
  reached ``clk_core`` is not performed. No access is performed twice or in
  part.
* The reset ends the request on ``csr_req``. A request still held at the
  first ``cfg_clk`` edge that sees the reset is neither taken again nor
  acknowledged. ``rst_cfg_n`` is also the requester's reset, so the requester
  lowers ``csr_req`` while it is asserted. The port takes a new request once
  ``csr_req`` has been sampled low. With ``rst_core_n`` asserted as well, this
  rule holds and the request is not performed after the core reset.

No port accepts a transfer while the logic behind it is in reset:
``st_ready`` and ``l2w_valid`` fall one edge before the core logic is reset,
``flush_req`` and ``l2w_credit`` are ignored, and ``csr_req`` is not taken or
acknowledged. ``test_mode`` = 1 holds both internal resets inactive, for scan.

Minimum length
~~~~~~~~~~~~~~

Each reset, alone or with the other, must be asserted for at least 4
``cfg_clk`` periods plus 4 ``clk_core`` periods, which is 43.75 ns. It has to
clear the following, counted from assertion in the worst case.

================================================ ===================================
step                                             worst time after assertion
================================================ ===================================
a synchronizer's first flop takes the reset      2 periods of its clock (the first
                                                 edge can miss it)
synchronizer output asserted                     3 periods
port flops (``st_ready``, ``l2w_valid``,         4 periods
``csr_ack``, request flops) cleared
core logic reset                                 5 ``clk_core`` periods (4.7 ns)
================================================ ===================================

The core pipeline, the banks and the drain clear at one edge, because every
valid flag is reset synchronously at edge R + 1, so their depth adds nothing.
The longest chain is the register handshake. A ``cfg_clk`` reset clears the
request flop within 4 ``cfg_clk`` periods (40 ns), and the core side then
needs up to 3 ``clk_core`` periods to see the request fall and one more to
drop its done flag (3.75 ns), so the handshake is at rest when the reset
ends. The port also takes no request until the synchronized done flag is
low, so a stale one never answers a new request. A ``clk_core`` reset needs at most
5 ``clk_core`` periods in its own domain and 4 ``cfg_clk`` periods for the
``cfg_clk`` synchronizer of ``rst_core_n``, so it is covered too.


Scan
----

``scan_en`` and ``test_mode`` are 0 in functional operation. With
``test_mode`` = 1 the internal resets are inactive. The 40 chains are
stitched in layout, and ``scan_out`` is tied low in the RTL.

============ ==================================
chains       registers
============ ==================================
0 to 7       ``u_bank0``
8 to 15      ``u_bank1``
16 to 23     ``u_bank2``
24 to 31     ``u_bank3``
32 to 38     top, ``clk_core``
39           top, ``cfg_clk``
============ ==================================


Bank partition ports
--------------------

The bank ``scu_bank`` is hardened on its own and verified at these ports as
well as in the top. ``grp_ready``, the victim requests, ``vic_valid`` and
``bank_empty`` come from flops. Its parameter ``ENTRIES`` is 12 by default and may be 8 to 15.

=================== ======= ===== ===================================================
port                dir     width note
=================== ======= ===== ===================================================
``clk_core``        in      1
``rst_core_n``      in      1     synchronous, active low, from a top flop,
                                  registered once more in the bank, held low
                                  for at least three clk_core edges
``scan_en``         in      1
``test_mode``       in      1     0 in functional operation
``scan_in``         in      8     bank chains
``scan_out``        out     8     tied low in the RTL
``grp_valid``       in      1     a group for this bank
``grp_ready``       out     1     the top may launch a group toward this bank
``grp_tag``         in      31    ``addr[37:7]``
``grp_half``        in      1     ``addr[4]``
``grp_data``        in      512
``grp_mask``        in      64    never all zero with ``grp_valid``
``vic_req``         out     1     at least one victim half-line waiting for a grant
``vic_req_multi``   out     1     at least two such half-lines
``vic_grant``       in      1     one half-line read granted, from a top flop
``vic_valid``       out     1     read data of a grant
``vic_addr``        out     32    ``{tag, half}``
``vic_data``        out     512
``vic_mask``        out     64
``flush_req``       in      1     level, high while the top's flush is in progress
``bank_empty``      out     1     no valid entry, victim, pending read or input group
``evt_hit``         out     1     one-cycle pulse per hit, from a flop, at the
                                  edge after the one that captures the group
``evt_miss``        out     1     one-cycle pulse per miss, from a flop, at the
                                  edge after the one that captures the group
``evt_evict``       out     1     one-cycle pulse per evicted valid entry, from a
                                  flop, at the edge that evicts the entry
``ft_in``           in      592   eight intake lanes, lane k at ``[74*k +: 74]``
``ft_out``          out     592   ``ft_in`` through buffers, no register
=================== ======= ===== ===================================================

A feedthrough lane is ``{be[3:0], data[31:0], addr[37:0]}``. The bank does
nothing with it but buffer it.

Groups
~~~~~~

The group bus is captured in the bank's input register at every edge at which
``grp_valid`` is sampled high. The top launches a group toward a bank only in a
cycle in which that bank's ``grp_ready`` is high, and the group is presented
on ``grp_valid`` in the next cycle. A bank-level testbench follows the same
rule. The bank keeps ``grp_ready`` low unless it can take ``GRP_INFLIGHT``
(4, in ``scu_pkg``) more groups that all miss, so it never drops or stalls a
presented group.

Drain grants
~~~~~~~~~~~~

Only half-lines with a non-empty mask are offered. ``vic_req`` and
``vic_req_multi`` in a cycle count every grant up to the previous cycle.
Because ``vic_grant`` comes from a top flop, the grant of cycle t is decided
from the requests of cycle t - 1, which do not yet count a grant in cycle
t - 1. The drain may therefore grant bank b in cycle t only if:

* ``vic_req[b]`` is high and b was not granted in cycle t - 1, or
* ``vic_req_multi[b]`` is high, whether or not b was granted in cycle t - 1.

``vic_valid`` is high exactly ``VIC_LATENCY`` (3, in ``scu_pkg``) cycles after
the cycle in which ``vic_grant`` was high, with the half-line's address, data
and mask. A bank's half-lines are read in eviction order, half 0 before
half 1. The drain forms ``l2w_addr`` as ``{vic_addr[31:1], b, vic_addr[0]}``.

Flush and reset
~~~~~~~~~~~~~~~

While ``flush_req`` is high the bank evicts every valid entry.
``bank_empty`` is high when the bank holds no valid entry, no victim, no
pending read and no group in its input register. It rises at the edge after
the one at which ``vic_valid`` falls for the bank's last read, and falls at
the edge that captures a group. The bank's reset comes from a
top flop, one edge after the top's port flops see the synchronized reset, and
empties every entry, slot and victim.
