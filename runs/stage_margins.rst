Stage margins
=============

The specification asks for 70 ps of setup slack after placement and 35 ps
after the clock tree, from one script set for both levels. The flow's stage
reports give them (``worst slack max`` in ``place/summary.rpt`` and
``cts/summary.rpt``), and ``make check-stage-margins`` reads both levels.
The figures below up to bank-10 and top-9 were placed on the kit's wire
values (see :doc:`rc_correlation`); from bank-12 and top-14 on, every stage
uses the project's estimate.

Estimates behind the figures
----------------------------

Both figures rest on the single values per micron (``layer_rc.tcl``). The
placed figure is timed on ideal clocks with every wire estimated from the
placement, and the figure after the tree on the propagated tree with the
same estimate. Neither stage has global routes, so the layer table is not
used for them. Against the sign-off's extraction of the routed layout, the
single values err on the pessimistic side for the worst path at both levels
(make check-rc of the release 1.3 run, estimate on the final netlist's
placement)::

    scu_bank   capacitance +2.69%, worst setup slack 4.5 ps below the extracted
    scu        capacitance -0.97%, worst setup slack 33.3 ps below the extracted

The clock nets' part of it is small on the placement: their estimate reads
21% high at both levels, and with their extracted wires in place the worst
slack moves by 1.5 ps in the bank and 2.5 ps at the top. Release 1.3 (bank-19,
top-34) placed the bank at +142.5 ps and kept +42.0 ps after the tree, and
the top at +135.8 ps and +53.1 ps.

So the stage margins are read on an estimate whose worst paths come out
slower than the routed ones, and a stage figure over its margin is not
owed to the estimate.

Earlier runs
------------

Run top-6 reached +27.7 ps after the tree on the drain's return select into
its FIFO SRAMs, four select bits driving 2,440 write-mux inputs; the last
stage of the select is now kept in one copy per SRAM (top-8, +56.2 ps). In
the bank, the top's ``vic_grant`` ran through the pending count (bank-9,
+57.2 ps placed); the counts are now made without the late signal, which
only selects the result (bank-10, +114.7 ps placed, +37.3 ps after the tree).

Four attempts left the top short after placement in top-9, +54.6 ps: the
compare in two and then three registered parts, synthesis against 98 ps of
uncertainty, and a feedthrough budget moved into the spine, which left the
bank +4.7 ps after the tree and was withdrawn. Their worst path::

    330.0  330.0 ^ input external delay
    146.4  506.8 ^ u_bank0/ft_out[470] (scu_bank)       west bank's feedthrough
     53.8  622.1 v rebuffer13159/Y (BUFx4_ASAP7_75t_L)   fanout to 30 compares
     21.0  810.5 ^ u_intake.head_equal_part[1][55]$_DFF_P_/D
            54.6   slack (MET)

The bank on the estimate
------------------------

Bank-12, the first bank built on the estimate in every stage, placed at
+100.5 ps and kept +29.2 ps after the tree. Its worst path was the reset::

    400.0  674.5 ^ input external delay
     63.9  956.5 ^ rebuffer4573/Y (BUFx6f_ASAP7_75t_R)   fifth stage of the reset tree
     70.0 1130.1 v bank_empty$_SDFF_PP1_/D               after two hold buffers
            29.2   slack (MET)

The bank now registers the synchronized reset once more at its input, so
the tree has a whole cycle (bank-13, +47.3 ps after the tree). Bank-13
placed at +68.0 ps on ``vic_grant`` into the pending count: repair had
reached +82.1 ps and legalization took the rest. Repair after placement now
aims at 85 ps, the 70 ps of the specification and what legalization took.
Bank-14 placed at +120.1 ps and kept +48.8 ps after the tree, both on
``vic_grant`` into the pending count.

The top's intake
----------------

The skid buffer now holds only the raw lanes, and the 120 half-line compares
are made inside the grouper's cycle (see :doc:`top_intake_change`). A store
address meets only the skid select before a flop. Two forms of the compare
were placed:

- each lane against the leader's half-line, selected by the leader one-hot:
  28,914 cells. Top-16 kept +34.5 ps after the tree on the grouper's loop,
  where the leader select stood in series with the compare, a hold buffer of
  70 ps sat on ``head_remaining`` and the launching clock came 51 ps late
  behind the head entry's clock gate::

      412.8  412.8   clock network delay (propagated)
      121.9  534.6 ^ u_intake.head_addr[84]$_DFF_P_/QN
      ...    805.8 v _37166_/Y (OR2x2_ASAP7_75t_SL)        leader select of 34 bits
       70.0 1239.1 ^ hold25924/Y (HB2xp67_ASAP7_75t_R)
              34.5   slack (MET)

- the pairwise compares of the registered head entry, selected by the
  leader: 33,361 cells. The same loop kept +80.3 ps after the tree in a
  scratch run of the same floorplan, so this form was kept.

.. list-table::
   :header-rows: 1

   * - run
     - placed (ps)
     - after the tree (ps)
     - worst path after the tree
   * - top-9
     - +54.6
     - +37.8
     - intake compare (worst placed path)
   * - top-14, compare with the leader's line
     - +121.2
     - +43.8
     - head address into the second entry's gate
   * - top-15
     - +133.9
     - +41.6
     -
   * - top-16
     - +72.7
     - +34.5
     - head address into ``head_remaining``
   * - top-17, pairwise compares
     - +129.7
     - +49.7
     - head address into the head entry's gate
   * - top-18, placement density 0.45
     - +134.0
     - +55.5
     -
   * - top-19, narrow M6 pads
     - +134.0
     - +67.3
     -
   * - top-20, SRAM straps moved
     - +133.9
     - +58.0
     - drain return select into an SRAM
   * - top-21, reset buffer held
     - +140.0
     - +65.6
     -
   * - top-29, west channel kept for buffers
     - +134.1
     - +61.3
     - ``scan_in[12]`` into a bank (after the tree)
   * - bank-12
     - +100.5
     - +29.2
     - reset into ``bank_empty``
   * - bank-13, reset registered
     - +68.0
     - +47.3
     - ``vic_grant`` into the pending count (placed)
   * - bank-14, repair to 85 ps
     - +120.1
     - +48.8
     - ``vic_grant`` into the pending count
   * - top-32, layer table, hold repair apart
     - +142.3
     - +67.1
     - head address into the head entry's gate (after the tree)
   * - bank-18, layer table, hold repair apart
     - +106.6
     - +41.0
     - ``vic_grant`` into the pending count and the read pointer

Top-20's worst placed path is a bank's scan output to ``scan_out[10]``.

The release run of release 1.0 (``make signoff`` in a fresh clone of commit
1578d3d) rebuilt bank-14 and top-21 byte for byte, and its stage-margin
check read the same figures::

    STAGE MARGINS PASS: scu_bank after placement +120.1 ps, scu_bank after
    the clock tree +48.8 ps, scu after placement +140.0 ps, scu after the
    clock tree +65.6 ps

The release run of release 1.1 (``make signoff`` in a fresh clone of commit
5afda7c) built bank-14 again and top-29::

    STAGE MARGINS PASS: scu_bank after placement +120.1 ps, scu_bank after
    the clock tree +48.8 ps, scu after placement +134.1 ps, scu after the
    clock tree +61.3 ps

Top-29's worst placed path is a bank's scan output to ``scan_out[10]``.

The release run of release 1.2 (``make signoff`` in a fresh clone of commit
2defe58) built bank-18 and top-33 with the DEFs of their scratch builds.
Top-33 has top-32's placement and tree::

    STAGE MARGINS PASS: scu_bank after placement +106.6 ps, scu_bank after
    the clock tree +41.0 ps, scu after placement +142.3 ps, scu after the
    clock tree +67.1 ps

Bank-18 places 13.5 ps lower than bank-14 and keeps 7.8 ps less after the
tree, on the same ``vic_grant`` paths. Its placement was made on the new
single values (horizontal resistance 1.797e-2 against 1.93e-2 kohm/um,
capacitance 0.1986 against 0.200 fF/um). Both figures keep their margins.
