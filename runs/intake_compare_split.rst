Intake address compare split in two
===================================

Run top-4 placed the top with +32.1 ps of setup slack, short of the 70 ps
placed margin. The worst path ran from a west intake port through the bank's
feedthrough into the skid buffer's half-line compare::

    330.0  330.0 ^ input external delay
     93.0  477.1 ^ u_bank2/ft_out[37] (scu_bank)
     46.2  699.9 ^ remap26129/Y (NOR5xp2_ASAP7_75t_SL)
     73.1  813.6 v remap26262/Y (OR5x1_ASAP7_75t_SL)
           840.5   data arrival time
            32.1   slack (MET)

The 34-bit compare of each lane pair is now registered as two 17-bit halves,
and the halves are joined after the register. The join is outside the
grouper's loop, whose feedback runs through the leader pick and the row
select. The skid buffer holds 240 more flops. The testbench passes unchanged.

Run top-5 (same flow, new RTL) moved the compare paths to +51.1 ps. The worst
path of the top is now the bank's scan output to the top's ``scan_out``
port in the functional mode, which crosses the die from the north banks to
the south edge::

    Startpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: scan_out[7] (output port clocked by clk_core)
            45.0   slack (MET)

======= ===================== ===================== =============
run     worst setup (ps)      worst intake compare  area (um2)
======= ===================== ===================== =============
top-4   +32.1                 +32.1                 62,114
top-5   +45.0                 +51.1                 62,351
======= ===================== ===================== =============

The placed margin of 70 ps is still missed at the top. The scan outputs of
the north banks need their chains to end near the bank's south edge, or the
top's scan ports nearer the banks, and the intake compare needs about 20 ps
more.
