Scan enable tree of the bank
============================

The last whole sign-off of bank-5 failed electrical at the slow corner on
54 scan enable pins, all of them SE pins of the victim rows' clock gates::

    fail slew/func/SS: 54 pins over; worst u_victims.g_row[21].u_gate.u_icg/SE
    0.3313 ns (at most 0.32)

The router's own extraction read 0.073 ns at the same pin. The enable had
been left to placement and repair, which built it from pairs of inverters
into a few long nets. The net behind the worst pin was driven by one INVx4
and reached 65 loads spread over the victim rows, and sign-off's timer reads
the slope degradation along such a net far worse than the router does.

Adding margin would not have cured this, because the router did not see the
slope it would have to keep the margin against. The enable now gets a tree
of its own after global placement (``flow/common/scan_enable_tree.tcl``).
The old inverters are removed. The loads are split by location into groups
of at most 20, each behind a BUFx4, and the buffers into groups of at most
8 behind BUFx8 cells, up to one BUFx12f root at the port. In the bank that
gives 585 buffers on four levels, in place of 439 inverters. The step stops
if any load would need the inverted enable.

The chain reorder after the tree also ends each chain on the flop nearest
its scan output pin, so that the functional path from that flop to the pin
stays short.

Run bank-6 rebuilt the bank at 8 threads with both changes. It was checked
with ``signoff run signoff/scu_bank.toml -D build=build/flow4 --only timing``.

.. list-table::
   :header-rows: 1

   * - run
     - scan enable
     - worst slew, SS (ns)
     - setup, SS (ps)
     - hold, FF (ps)
     - port skew (ps)
     - area (um2)
   * - bank-5
     - inverters from repair
     - 0.3313 (SE, 54 pins over 0.32)
     - not recorded
     - not recorded
     - not recorded
     - 6,753
   * - bank-6
     - own buffer tree
     - 0.238 (a D pin, none over)
     - +69.5
     - +9.1
     - 29.1
     - 6,787

Every timing check passed its own items in bank-6. Each check still failed
on its row in the pending list, which no longer has anything under it::

    FAIL  electrical   13 of 14 items passed, 95 s
            fail pending/*: nothing fails under the pending row scu_bank:electrical: remove the row
    figures: period_ns=0.937 setup_slack_ns=0.069481 hold_slack_ns=0.009106

The flow's final report gave +73.9 ps of setup and +10.4 ps of hold. The
port registers are 29.1 ps from the mean against the bound of 30 ps, so this
figure has almost no margin left. The layout and deck checks of bank-6 were
not rerun after the placement changed.
