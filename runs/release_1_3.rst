Release 1.3
===========

Release 1.3 is commit 0d2f723. Its RTL, constraints and floorplan are those
of release 1.2. It changes how the wires are extracted and estimated, and
what the layer RC target is judged on:

- The final layouts are extracted on OpenROAD from their DEF, with the
  sign-off's rules and via resistance, and the flow's SPEF equals the
  sign-off's (design review R9).
- The route stage keeps the estimate that its repairs acted on, and the RC
  check judges that estimate against the extraction (R10). The layer table
  is refitted to the route stage's global routes and the sign-off's
  extraction, on signal nets only.
- The RC check gives the clock nets apart and what their error costs (R11).
- A check compares each level's view with flat timing pin by pin (R12).

It was built and judged in a fresh clone with an empty build folder, with
the locked limits beside the clone, in steps run one after the other:
``make signoff RECORD=--record`` at commit 5dec2f1, a commit of the figures
that the record option wrote (0d2f723, which changes only runs/signoff.csv),
the sign-off command's release run of the bank and then of the top at that
commit, and ``make handoff``.

Build and sign-off
------------------

``make signoff`` took 43 minutes. It built bank-19 and top-34 with the DEFs
of the scratch builds in which they were first made with 4 threads (MD5
25ec1408... and 001c3fc1...). Both levels passed their whole sign-off, and
the lock check compared the locked limits and RTL::

    SIGNOFF PASS scu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed, and every bad case failed as expected::

    EXTRACTION scu_bank PASS: capacitance +0.00% (limit 1%), worst setup slack +0.0 ps (limit 2 ps)
        against the sign-off's extraction
    EXTRACTION scu PASS: capacitance +0.00% (limit 1%), worst setup slack +0.0 ps (limit 2 ps)
        against the sign-off's extraction
    RC CORRELATION scu_bank PASS: route stage's estimate: capacitance +5.10% (limit 8%),
        setup slack -8.8 ps (limit 15 ps) on 4093 nets
    RC CORRELATION scu PASS: route stage's estimate: capacitance +1.00% (limit 8%),
        setup slack -7.5 ps (limit 15 ps) on 18275 nets
    STAGE MARGINS PASS: scu_bank after placement +142.5 ps, scu_bank after the clock tree +42.0 ps,
        scu after placement +135.8 ps, scu after the clock tree +53.1 ps
    FLAT TIMING PASS: setup/hold ps func SS 48.39/9.61 shift SS 271.28/9.61 func FF 237.12/3.03
        shift FF 610.60/3.03 (limit 0)
    VIEW BOUNDARY PASS: scu_bank SS +0.1 ps, scu SS +0.2 ps, scu_bank FF +4.4 ps, scu FF +4.0 ps
        (most optimistic pin, bar 5 ps)
    pass tests/cases/timing_extraction_layout_tool.tcl: EXTRACTION scu_bank FAIL: capacitance +5.22% ...
    pass tests/cases/views_bank_fast_arcs.tcl: VIEW BOUNDARY scu_bank SS FAIL: setup, view at most
        +48.9 ps against flat timing (u_bank2/scan_out[2]), bar 5 ps optimistic

The RC check's other lines, with the figures printed beside the judged
ones (capacitance on nets over 20 um, worst setup slack against the
extracted):

.. list-table::
   :header-rows: 1

   * - estimate
     - bank
     - top
   * - route stage, judged
     - +5.10%, -8.8 ps
     - +1.00%, -7.5 ps
   * - route stage, signal and clock nets
     - +1.36%, +27.31%
     - +0.48%, +28.23%
   * - route stage with the clock nets' extracted wires
     - -4.5 ps
     - -28.0 ps
   * - single values on the placement
     - +2.69%, -4.5 ps
     - -0.97%, -33.3 ps
   * - the check's own global route
     - +5.01%, -9.6 ps
     - +0.98%, -20.6 ps

Both levels meet the target on the judged estimate, and the row that
releases 1.0 to 1.2 kept in signoff/pending for the top is gone. The top's
pass leans on its clock nets. Their estimate reads 28% high, and on the
top's worst path (the south-west bank's victim request into the drain's
free-entry count) the late capture clock hides part of the data path's
excess: with the clock nets' extracted wires in place, the route stage's
estimate reads that path 28.0 ps pessimistic. The clock nets cannot be
priced apart by either estimate of the layout tool (record "Layer RC
correlation").

.. list-table::
   :header-rows: 1

   * -
     - release 1.2 (bank-18, top-33)
     - release 1.3 (bank-19, top-34)
   * - top, setup slack after placement, after the tree
     - +142.3 ps, +67.1 ps
     - +135.8 ps, +53.1 ps
   * - bank, setup slack after placement, after the tree
     - +106.6 ps, +41.0 ps
     - +142.5 ps, +42.0 ps
   * - setup slack at SS, sign-off, bank and top
     - +71.0 ps, +92.7 ps
     - +48.8 ps, +48.0 ps
   * - hold slack at FF, sign-off, bank and top
     - +4.3 ps, +7.1 ps
     - +6.0 ps, +3.0 ps
   * - flat timing, setup at SS and hold at FF
     - +83.3 ps, +6.5 ps (flow's extraction)
     - +48.4 ps, +3.0 ps
   * - flat timing against the top's sign-off, setup at SS
     - -9.4 ps
     - +0.3 ps
   * - RC correlation, judged, bank
     - +6.36%, -13.0 ps
     - +5.10%, -8.8 ps
   * - RC correlation, judged, top
     - -1.03%, -36.4 ps, missed
     - +1.00%, -7.5 ps
   * - top's port registers, mean clock insertion at SS
     - 365.2 ps
     - 448.4 ps
   * - cells named by hold repair, bank and top
     - 891, 887
     - 869, 1,425
   * - placed cells, bank and top
     - 24,782, 53,699
     - 24,732, 53,035
   * - static drop, top, VDD and VSS
     - 1.36%, 1.34%
     - 1.36%, 1.34%
   * - power of the workload, top with the banks (estimate)
     - 349.5 mW
     - 349.4 mW

The top's setup slack at sign-off fell by 44.7 ps. Its worst path now
crosses a bank boundary, from the south-west bank's victim request
(``vic_req_multi``, 438.3 ps from the bank's clock pin through its view)
into the drain's free-entry count, and the top's tree now reaches its port
registers 83 ps later at SS. The layouts were built anew on the refitted
estimates, and the scratch builds of the record "Layer RC correlation"
show the route stage alone moving the top's worst slack between +48.1 and
+87.5 ps. This was not followed path by path. The top's hold at FF,
+3.0 ps, lies on the drain FIFO's read pointer into an SRAM's read address,
an estimate on the SRAM's typical-only view.

Release runs
------------

Both release runs passed at commit 0d2f723, the bank's in 17 minutes and
the top's in 21. Each compared the locked limits and RTL, the top's levels
check passed against the bank's run in the same build folder, and the
record checks compared each level's figures with runs/signoff.csv::

    SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` packed the same 38 files as for release 1.2 and a manifest
with the SHA-256 and size of each into ``build/handoff`` (594 MB). The
top's checksums::

    3444f6cc...c1f7fa  136358250  scu/scu.gds
    3da2eb1d...ef3105  155908007  scu/scu.odb
    a2653183...3f4140  117003938  scu/scu.spef

The pictures in runs/ were drawn from this build (``make pictures`` and the
routed pictures of both levels).

Not done
--------

The sign-off's DRC ran on a sample of windows (36 of 150 in the bank, 186 of
930 at the top), and the kit has no LVS deck, so the metal was traced to the
cells' pins and no device was extracted. The fall of the top's setup slack
and the growth of its clock insertion were not traced path by path. The
top's RC slack figure rests partly on its clock nets' error, as said above.
