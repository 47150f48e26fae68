Spare cells
===========

Release 2.0 puts spare cells into both levels, so that a change after the
base layers are fixed can be made in metal alone (specification, "Spare
cells"). ``flow/common/spare_cells.tcl`` creates 13-cell clusters after
global placement and ahead of the scan stitch, on a 15 um grid in the bank
and a 21 um grid at the top. Bank-22 and top-39 were the first layouts
with spares, and bank-23 and top-40 are those of release 2.0. All four were
built in the working build folder with 8 threads, from the sources of
release 1.5 with the spare stage added.

First layouts
-------------

Bank-22 and top-39 took clusters wherever rows were free of macros and hard
blockages (51 and 66 clusters). Two things had to be mended in the spare
stage before either level could be signed off:

- Repair removed the spare buffers and inverters, which drive nothing, and
  split each tie cell's loads into one tie a pin (765 new tie cells in the
  bank). The scan reorder's sweep of unloaded buffers removed them too.
  Every spare but the flop is now don't-touch, as is each tie net, and the
  sweep skips don't-touch cells.
- The tie net had the tie cell's name (``spare_N_tie``). The sign-off's
  netlist reader then stopped on the bank's netlist, and gate simulation,
  both equivalence checks, structure, crossings and power failed, with
  every tie net read as unextracted::

      ERROR: Cannot add cell `\spare_0_tie' because a signal with the same name was already created
      fail SS: 51 of 26925 loaded nets have no or partial parasitics (unrouted or open?): spare_0_tie, ...

  The net is now ``spare_N_low``.

The review of the new sections then found clusters in the soft blockages
that keep room for repair's buffers, in front of the SRAM pin edges and in
the west channel (design review E17). The stage now treats every
placement blockage as taken, which leaves 44 clusters in the bank and 60 at
the top, and every register is still within the bound of 1.2 pitches.

Bank-23 and top-40
------------------

====================================== ============ ============ ============ ============
figure                                 bank-19      bank-23      top-34       top-40
====================================== ============ ============ ============ ============
setup slack at sign-off, SS            +48.8 ps     +49.7 ps     +48.0 ps     +71.4 ps
hold slack at sign-off, FF             +6.0 ps      +6.3 ps      +3.0 ps      +4.7 ps  
setup after placement (limit 70 ps)    +142.5 ps    +139.1 ps    +135.8 ps    +125.4 ps
setup after the tree (limit 35 ps)     +42.0 ps     +60.5 ps     +53.1 ps     +59.6 ps
utilization (limit 52%)                50.44%       50.75%       n/a          n/a
standard cells, without fill and taps  24,732       25,141       53,035       57,307
spare cells                            0            572          0            780
hold-repair cells                      869          730          1,425        1,698
power                                  62.52 mW     62.56 mW     349.36 mW    350.67 mW
signal wire                            304,087 um   305,910 um   1,083,530 um 1,097,000 um
====================================== ============ ============ ============ ============

The sign-off figures of bank-19 and top-34 are those of runs/signoff.csv
from release 1.5, and the others come from the sign-off runs of bank-23
and top-40 in the working build folder. The stage margins are those of
``make check-stage-margins``, the cell and spare counts those of ``make
check-spares-LEVEL``, and the hold-repair cells are the ``hold*`` cells of
each final DEF.

The spare check gives, on the routed levels::

    SPARES PASS scu_bank: 44 clusters, 1.21% of the cell area, every register within 16.2 um, 0 used
    SPARES PASS scu: 60 clusters, 1.14% of the cell area, every register within 24.2 um, 0 used

Repair sized 15 of the top's 60 spare flops up or took an LVT twin, and one
of the bank's 44. The top's farthest register from a cluster is
``u_csr_cfg.request``, at the east edge, 24.2 um against a bound of 25.2.

The top's hold-repair cells grew by 273 against top-34. The record "Top
clock tree trace" finds that these cells follow the shape of the tree, which
the tree builder picks between two forms on small changes of its input.
Top-40's tree has the short trunk (its port at 1.6 um from the root buffer,
bank pins at 138.5 to 150.5 ps at SS), and its port registers sit at 432.7
ps mean at SS, against 448.4 ps in top-34.

Layer RC correlation
--------------------

Every other own check passes on bank-23 and top-40, but the top misses the
RC slack target, and the bank meets it with 1 ps to spare::

    RC CORRELATION scu_bank PASS: route stage's estimate: capacitance +5.41% (limit 8%), setup slack -14.0 ps (limit 15 ps) on 4109 nets
    RC CORRELATION scu FAIL: route stage's estimate: capacitance +2.10% (limit 8%), setup slack -36.1 ps (limit 15 ps) on 20168 nets

The route stage's estimate puts the top's worst path from
``u_intake.head_addr[178]`` into the head entry's clock gate at +35.0 ps,
where the extraction puts the same path at +94.6 ps and its own worst,
another head address bit into the same gate, at +71.1 ps. Of the 59.6 ps
on that path, the clock nets give 15.9 ps net (the launch flop's clock
34.6 ps late and the gate's 18.6 ps late, since the estimate reads the
clock nets 29% high), and the data path 43.0 ps: its nets read 15 to 30%
more capacitance than extracted (5.9 against 4.5 fF at the register's
output, 12.7 against 10.9 fF after the first buffer), where the median net
reads 2.6% more. With the clock nets' extracted wires in place the check
gives -23.4 ps, still a miss. Top-34 had -7.5 ps on the same estimate, so
the figure moves by tens of ps between layouts of one design. The miss is
listed in signoff/pending. A refit of the layer table would move the
average capacitance, already within 2.1%, and not the spread on one path,
so it was not tried.

What was not checked
--------------------

- The spare stage was not tried with other pitches. The pitches were fixed
  from the cells' area share before the ECO was mapped.
- Leakage of the spares alone was not split out of the power figure.
