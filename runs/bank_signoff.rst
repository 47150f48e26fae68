Whole sign-off of the bank
==========================

The first whole run of the routed bank (bank-5) was stopped before its last
timing audits. Of the checks that reported, electrical failed on the scan
enable, whose slew at SS reached 331 ps against 320 ps on 54 clock-gate SE
pins, and gate simulation failed on RTL assertions that read the top's
pipeline before any reset had acted::

    u_victims.g_row[21].u_gate.u_icg/SE 0.3313 ns (at most 0.32)
    [0] %Error: scu_drain.sv:149: Assertion failed in scu_tb.dut.u_drain.a_return_matches_grant

The scan enable got its own buffer tree (see :doc:`scan_enable_tree`), and the
invariants moved from the RTL into bound testbench checks, which gate-level
runs do not compile. The next whole run of the routed bank (bank-6, built by
the flow of commit 8ff6575) passed every check, and a second one with
``--record`` wrote runs/signoff.csv::

    PASS  electrical   13 of 13 items passed, 92 s
    PASS  slack        36 of 36 items passed, 94 s
    PASS  lvs          7 of 7 items passed, 103 s
    PASS  gatesim      2 of 2 items passed, 469 s
    PASS  drc          3 of 3 items passed, 568 s
    PASS  ir           2 of 2 items passed, 663 s
    SIGNOFF PASS scu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================ ============ ============
figure                       bank-5       bank-6
============================ ============ ============
setup slack at SS (ps)       +66.1        +69.5
hold slack at FF (ps)        +9.2         +9.1
worst slew at SS (ps)        331          238
port-register skew (ps)      not read     29.1
static IR drop               0.40%        0.40%
utilization                  53%          53.3%
============================ ============ ============

Antenna is not applicable, because ASAP7 has no antenna rules. The run was
made with the bank's build folder given as ``-D build=build/flow4``, so a
``make signoff`` from a clean checkout has not yet repeated it.
