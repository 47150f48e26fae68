Stage margins
=============

The specification asks for 70 ps of setup slack after placement and 35 ps
after the clock tree, from one script set for both levels. The flow's stage
reports give them (``worst slack max`` in ``place/summary.rpt`` and
``cts/summary.rpt``), and ``make check-stage-margins`` reads both levels.

After the tree
--------------

Run top-6 reached +27.7 ps after the tree. The worst paths ran from the
drain's return select into the write data of its FIFO SRAMs::

    451.2  451.2   clock network delay (propagated)
     70.7  521.8 ^ u_drain.returning[2][1]$_DFF_P_/QN
     68.1  939.0 v rebuffer17778/Y (BUFx3_ASAP7_75t_R)    eight buffers, fanout 21, 14, 15, 30
    111.1 1280.8 v hold27515/Y (HB4xp67_ASAP7_75t_R)       two hold buffers at the SRAM pin
          1326.0   data arrival time
            27.7   slack (MET)

Four select bits drove 2,440 inputs of the write mux. The last stage of the
select is now kept in one copy per SRAM (ten copies), each driving 64 bits.
Run top-8 reached +56.2 ps after the tree and top-9 +37.8 ps, where the worst
path is again the intake compare below.

In the bank, run bank-9 placed at +57.2 ps: the top's ``vic_grant``, at its
560 ps input budget, ran through the pending count into ``vic_req_multi``,
and a miss's slot take through the free-slot adder (+62.6 ps). Both counts
are now made without the late signal, which only selects the result. Run
bank-10 placed at +114.7 ps and reached +37.3 ps after the tree, where the
worst path is ``rst_core_n`` into the entries' clock gates, which sit near
the root of the tree.

After placement, at the top
---------------------------

Four attempts have not brought the top to 70 ps after placement.

1. The 34-bit half-line compare of each lane pair was registered as two
   halves (runs top-4 and top-5, :doc:`intake_compare_split`): +32.1 ps to
   +51.1 ps, and +65.9 ps in run top-6.
2. Synthesis times every path against 98 ps of setup uncertainty, the 28 ps
   of the constraints and the 70 ps that placement must keep, because it had
   stopped with 0 to 4 ps to spare by its own estimate. The bank's area did
   not change. The top's worst placed path became the misses counter
   (+53.3 ps, run top-8), whose four-pulse adder fed the 32-bit carry. The
   bank events are now summed a cycle ahead of their counters.
3. The compare was split into three parts of at most 12 bits (run top-9):
   +54.6 ps, with the intake compare still the worst path.

Run top-9 is the first placed with the fitted wire estimates of
:doc:`rc_correlation`, which add 16% of wire capacitance to the kit's values.
Top-6 was placed with the kit's values, which fell 17.7% short of the
extraction, so its +65.9 ps was optimistic. The worst path of top-9::

    330.0  330.0 ^ input external delay
    146.4  506.8 ^ u_bank0/ft_out[470] (scu_bank)       west bank's feedthrough
     53.8  622.1 v rebuffer13159/Y (BUFx4_ASAP7_75t_L)   fanout to 30 compares
     47.2  718.3 ^ remap22809/Y (NOR4xp25_ASAP7_75t_SL)
     21.0  810.5 ^ u_intake.head_equal_part[1][55]$_DFF_P_/D
           810.5   data arrival time
            54.6   slack (MET)

A fourth attempt moved the feedthrough's budget: 380 ps after ``ft_out``
for the compare in the spine, in place of 200 ps, which left the bank 129 ps
for its 96 um of buffered wire instead of 309 ps. The bank's flow then met it
by only +46.2 ps after placement and +4.7 ps after the tree, on the
feedthrough itself (``ft_in[1]`` to ``ft_out[1]``), so both levels together
have less margin on this path than the two stage margins ask. The budget went
back to 200 ps, and the bank was rebuilt as bank-10.

The store address has 607 ps of the period once its 330 ps input budget is
spent. The west bank's feedthrough takes about 150 ps of it, the fanout of
each address bit to the compares of its lane pairs about 110 ps, and the
compare and the skid buffer's select about 190 ps. A register ahead of the
compare would lengthen accept-to-write by a cycle, against the bound of the
interface. The target stays in signoff/pending with +54.6 ps.

.. list-table::
   :header-rows: 1

   * - run
     - placed (ps)
     - after the tree (ps)
     - worst path after placement
   * - top-6
     - +65.9 (kit RC)
     - +27.7
     - hits counter, intake compare
   * - top-8
     - +53.3
     - +56.2
     - misses counter
   * - top-9
     - +54.6
     - +37.8
     - intake compare
   * - bank-6
     - +84.4
     - +47.3
     -
   * - bank-9
     - +57.2
     - +68.0
     - grant into the pending count
   * - bank-10
     - +114.7
     - +37.3
     - grant into the read pointer
