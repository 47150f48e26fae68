Bank drop at the SRAM clock buffers, and top-46
===============================================

The sign-off of bank-24 failed static IR drop on VSS by 0.005 points, at
the clock buffer of SRAM 6. The buffers were moved over the power straps
in the clock stage, which changed the bank's layout and therefore its
timing views, the top's synthesis and the top's layout (top-46). Both
revisions were then made again on top-46, and each of their stages met a
new form of the top's netlist. Every layout below was built in the working
build folder with 8 threads, and the sign-off run at the end in a fresh
clone.

Drop at the SRAM clock buffers
------------------------------

Bank-24's report::

    FAIL  ir           1 of 2 items passed, 509 s
            fail drop/VSS: 0.50514 % (at most 0.5), 3.54 mV at clock_sram_u_data_g_sram_6__buffer (41.256, 28.08)

The worst points lay on one rail, at y = 28.08 um, from x = 35 to 42.7 um,
where the rail ends at the SRAM's halo. The M5 strap pair nearest to it
stands at x = 39.2 to 39.4 um, and the buffer (``BUFx16f``, 34.5 uW, the
largest of the bank's cells in power after the SRAMs) sat 1.5 to 2.7 um
east of it, in the soft blockage in front of the SRAM's pins. Its current
ran along that length of 18 nm M1 and M2 rail, and the rail read 0.34 mV at
x = 35 um, 2.13 mV at the strap's end of the cell row and 3.54 mV at the
buffer. The buffer of SRAM 1 read 1.79 mV in the same way.

The clock stage now puts each SRAM's buffer over the nearest M5 strap pair
that keeps it clear of the SRAM by the former 2 um, within one strap pitch
of the old place. All eight bank buffers and all nine top buffers moved,
by at most 5.4 um, and the SRAMs' clock arrivals stayed within 25 ps of
their aim.

================ ========== ========== ============ ============
run              VSS drop   VDD drop   setup (ps)   hold (ps)
================ ========== ========== ============ ============
bank-24          0.505%     0.430%     +28.4        +7.2
bank-25          0.43%      0.39%      +53.4        +4.1
================ ========== ========== ============ ============

The drop is the sign-off's, and setup and hold its own timing on the
sign-off's extraction (``signoff run --only ir,slack,electrical``). On
bank-25 the worst VSS point is SRAM 3 itself. Top-46, laid out on bank-25's
views, read 1.36% (VDD) and 1.35% (VSS) against 1.5%, setup +60.1 ps and
hold +4.1 ps in the same partial run.

Single-lane revision on top-46
------------------------------

The top's synthesis reads the bank's timing views, so top-46 has a new
netlist, and the patch points were found again on it.

- Eco-15: 27 lane points covered every lane's group bit, but the pop's
  test and lane 1's remaining-next bit were built in forms that no point
  matched. Nineteen register pins (``head_remaining``, ``head_valid``, the
  head's clock gate) took copies of their patched cones: 402 cells added
  and 76 removed, against bounds of 108 and 0. The proof gave no answer ten
  times.
- Lane 1's remaining-next bit is the AND of two nets on top-46, one of
  which equals it wherever the lane remains behind the leader, so a net
  that equals a lane's bit there is a point too. The pop's "no lane
  follows" is a NOR3 of three nets, each also high where no lane follows,
  so the net nearest to that test among those that are low wherever a lane
  follows became the pop point. The head's clock gate reads two of the
  NOR3's inputs directly, and a net of a wrong pin's cone that is high
  wherever a lane of a set follows is now a covering point, kept only where
  it leaves fewer vectors wrong. Eco-16: 80 gates, every register pin right
  on the 8,192 vectors.
- The proof of eco-16 again gave no answer ten times. Run with registers
  paired by name and the spare flops taken out of a copy of the netlist,
  the checker named one point that differs, ``head_remaining[10]``'s next
  state. Simulated on other seeds, the patch was wrong on 2 and 1 vectors
  (seeds 2 and 3), each with lanes 3 and 4 alone remaining in one group:
  lane 10's next state read a sibling net inside the covering point's cone.
  A third of the vectors now have exactly two or three lanes remaining, and
  the edits are checked again on a second set drawn apart. Eco-17: 85 gates
  and the register, right on seeds 1 to 6, proven at the first attempt.
- Eco-17 missed hold by 1.2 ps at ``u_intake.second_part[15]``. Its data
  path was as on top-46 (280.9 ps), but its clock came 4.9 ps later,
  because the gated clock trunk ``clknet_1_1_0__13497_`` ran over a new
  cell on M1 and was routed again, longer. New cells now stay off sites
  under clock wires on M1 and M2 near their places while they and their
  repair are placed (1,123 keep-outs, removed before routing). Eco-18:
  setup +19.4 ps, hold +3.3 ps, 86 cells and 4 repair buffers added, none
  removed or moved, 378 nets routed again.
- A first fresh-clone ``make signoff`` (of 46b7d77) gave SIGNOFF PASS for
  bank-25 and top-46 and failed eco-18 on one item::

      FAIL  electrical   11 of 13 items passed, 187 s
              fail slew/func/SS: 2 pins over; worst eco_patch_82/A 0.3603 ns (at most 0.32), rebuffer16101/A 0.3587 ns (at most 0.32)

  The ``CTRL`` decode net, driven by a ``NAND3xp33`` at (290, 176) um,
  gained the read-back's OR2 at (232, 157) um, and repair could touch only
  the nets that new cells drive. Eco-19 lets repair buffer the start nets
  that new cells read (their drivers keep their size): it added a buffer,
  but beside the new cells, where the fill had been taken out, and the
  driver still saw 0.354 ns. Eco-20 also takes the fill out beside those
  nets' drivers, and the buffer went next to the ``NAND3xp33``: no slew,
  capacitance or fanout miss, setup +40.3 ps, hold +2.7 ps, 86 cells and
  11 repair buffers added, 385 nets routed again. That run was stopped
  there, and the run below started from the mended commit.

Count-hold revision on top-46
-----------------------------

- Meco-18: the proof gave no answer seven times and then
  NOT-EQUIVALENT. The read-back of ``CTRL[2]`` goes in at the input cell of
  ``read_data[2]``, which on top-46 is an OAI21 of the load enable, the
  register's own output and the carrier pin. That pin is 1 between
  accesses, and the plan forced it low wherever the address was ``CTRL``
  and the bit was set, so the register was set between accesses too. The
  plan now simulates the input cell with its carrier changed, and where the
  register is not held between accesses it gates the term with a net that
  carries the access (NOR2, NAND2, AND2). Meco-20 was proven at the first
  attempt.
- Meco-20 missed setup by 7.3 ps on ``halfwarps_count[31]``. The
  half-warp event had 63.7 ps of slack on top-46, where it had 202.5 ps on
  top-45, and its gate (the event's own inverter and a NAND2 with the hold
  flop's output) costs about 56 ps and leaves a 70 ps slew on three loads.

The hold bit comes from one spare flop with a single weak output, and each
cluster has two inverters and one OR2. The plans below were each aimed at
what the one before showed:

========= =================================================== ============
run       change to the plan                                  worst setup
========= =================================================== ============
meco-20   as before                                           -7.3 ps
meco-21   the half-warp event at an OR2 with an inverter of   -15.8 ps
          its own on the flop's output
meco-22   the same for every event under 125 ps               -59.8 ps
meco-24   tight events' hold bit from inverters of their own  -51.0 ps
          on the buffered inverse
meco-25   tight gates outside the flop's cluster after the    -49.1 ps
          buffer
meco-27   meco-25 with the OR2 sought within 2.5 times the    -7.2 ps
          nearest distance and the inverse in any cluster
meco-28   meco-27 with meco-21's half-warp gate               -25.0 ps
meco-30   meco-27 with the half-warp event at the OR2 of the  -4.4 ps
          flop's cluster on the shared hold inverter
meco-31   meco-30 with tight events in the flop's own         +2.6 ps
          cluster first
========= =================================================== ============

Meco-21 gave the half-warp counter +0.8 ps, but took the OR2 and the
second inverter of the flop's own cluster, so the hit and stall events
went 20 um away, behind the shared hold inverter with six loads (59 ps).
Meco-22 gave the flop's output six loads, which took 151 ps. In meco-24
and meco-25 the inverse and positive buffers each drove nine loads in
five clusters (96 and 68 ps). Meco-27 left only the half-warp counter
short, by 7.2 ps: with the other events on the buffered inverse in any
cluster and the tight gates outside the flop's cluster after the positive
buffer, the shared inverter drove only that buffer and the gates of its
own cluster (25 ps). Meco-30 gave the half-warp event that cluster's OR2
on the shared inverter, +2.4 ps, and the hit event went to the next
cluster's OR2 after the buffer (-4.4 ps). Meco-31 serves tight events in
the flop's cluster first, so the hit event took its NOR2 and inverter
there and the stall event the next cluster's OR2. The event's own inverter
with a NAND2 was no longer the better gate for any event and was taken
out of the plan (meco-32, the same figures).

============================ ============ ============
counter (``[31]``)           meco-20      meco-31
============================ ============ ============
``halfwarps_count``          -7.3 ps      +2.6 ps
``groups_count``             not read     +8.9 ps
``hits_count``               not read     +10.3 ps
``stalls_count``             not read     +16.6 ps
============================ ============ ============

Meco-31 uses 41 spares in 7 clusters (36 in meco-20) and routes 85 nets
again, 17 of them in the way. Every plan from meco-20 on was proven equal
to the patched RTL before its layout, at the first attempt where the
proof's log was read (meco-20, meco-25 to meco-28 and meco-30 to meco-32).

Sign-off
--------

A fresh clone of a1c8fc0 with an empty build folder and the locked limits
beside it ran ``make signoff RECORD=--record`` in 120 minutes. It built the
four levels with the working build's DEFs (MD5 cc1ad787, 64c33e0b,
ac4c0468 and ba806723) and gave::

    SIGNOFF PASS scu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS scu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS scu_meco: 30 passed; not applicable: antenna, rebuilt, faults, record

======== ======== ========== ========== ========= ======================
level    run      setup (ps) hold (ps)  IR drop   ECO
======== ======== ========== ========== ========= ======================
scu_bank bank-25  +53.4      +4.1       0.43%
scu      top-46   +60.1      +4.1       1.36%
scu_eco  eco-20   +40.5      +2.3       1.36%     97 added, 353 nets
scu_meco meco-32  +2.6       +4.1       1.36%     41 spares, 81 nets
======== ======== ========== ========== ========= ======================

Every own check passed in the same run but the RC slack correlation, at
both levels::

    check-rc-scu_bank: RC CORRELATION scu_bank FAIL: route stage's estimate: capacitance +5.45% (limit 8%), setup slack -17.7 ps (limit 15 ps) on 4077 nets
    check-rc-scu: RC CORRELATION scu FAIL: route stage's estimate: capacitance +1.63% (limit 8%), setup slack -20.3 ps (limit 15 ps) on 18330 nets

Bank-24 met the bank's (+11.7 ps). On bank-25 the clock nets' estimate
costs 3.5 ps of the 17.7, so the gap lies on the signal nets of the new
worst path, which was not studied. Every bad case failed as expected. The
case check of the RC script also runs the bank's real extraction as its
good case, and that failed with the miss.

Not done or unchecked
---------------------

- The count-hold revision meets setup by 2.6 ps at the half-warp counter,
  the thinnest margin of the four levels.
- The equivalence checker left both wrong edits undecided (no answer)
  rather than failing them, with one NOT-EQUIVALENT among seventeen runs.
  The project's proof still passes only on an EQUIVALENT verdict.
- The RC correlation was not worked at either level, and the bank's new
  miss was not traced to its path.
