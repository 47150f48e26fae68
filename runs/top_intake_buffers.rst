Intake buffers and the feedthrough
==================================

In top-1 every intake bit that enters a west bank missed by up to 621 ps.
The port buffer of ``st_addr[101]`` stood in the spine, far from both its
port and the bank pin on the same track, because the banks left 1.73 um
between them and the die edge and no row there::

    330.0  330.0 ^ input external delay
    115.5  517.0 ^ input685/A (BUFx3_ASAP7_75t_R)
    202.1  853.5 ^ u_bank0/ft_in[173] (scu_bank)
    -620.9   slack (VIOLATED)

The margin beside the banks grew to 5.18 um (three steps of the 1.728 um
grid that keeps the banks on the M4 and M6 tracks), and the spine shrank to
90.4 um, so the die kept its size. The placer still put the buffers in the
spine (top-2, -161.4 ps), so a step after global placement now moves each
of them between its port and its bank pin, and detailed placement legalizes
them (top-3). The bank's own port buffering leaves out nets from port to
port, so the feedthrough had no buffer inside the bank; it now gets one
behind the SRAM column and one at the inner edge.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
   * - top-1
     - banks 1.73 um from the edge
     - -620.9
     - -236,674
   * - top-2
     - margin 5.18 um, HB1xp67 removed
     - -161.4
     - -7,969
   * - top-3
     - intake buffers moved, feedthrough buffered in the bank
     - -20.9
     - -381

The remaining intake paths run from ``st_addr`` through the feedthrough into
the address compares of ``u_intake`` (``head_equal``, ``second_equal``),
which are computed before the first intake register. In top-4 they are the
worst paths of the top at +32.1 ps, so the top misses the 70 ps placement
margin there.
