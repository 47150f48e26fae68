Delay cells in repair
=====================

In top-3 the worst path ran from ``u_bank2`` to the address FIFO of the
drain, and repair had used HB2xp67 delay cells as buffers on the 250 um
from the south-west bank to the north end of the spine::

    181.4  181.4 ^ u_bank2/vic_addr[8] (scu_bank)
    116.8  299.1 ^ rebuffer5283/Y (HB2xp67_ASAP7_75t_SL)
    175.0  600.4 ^ load_slew27436/Y (HB2xp67_ASAP7_75t_R)
    -20.9   slack (VIOLATED)

Earlier runs had also used HB1xp67 for long nets. The technology set-up now
removes HB1xp67 with the other smallest buffers and inverters, and the
placement steps bar the remaining HB cells, which stay for hold repair after
the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - WNS (ps)
     - worst setup slack (ps)
   * - bank-3
     - scu_bank
     - 0
     - +78.5
   * - bank-4
     - scu_bank
     - 0
     - +119.4
   * - top-3
     - scu
     - -20.9
     - -20.9
   * - top-4
     - scu
     - 0
     - +32.1

The bank's worst paths start at ``vic_grant`` and end in the victim-queue
counters of ``u_victims``; they meet the 70 ps placement margin. The top's
worst are the intake compares (+32.1 ps) and the bank scan outputs to the
top's ``scan_out`` ports in functional mode (+36.3 ps).
