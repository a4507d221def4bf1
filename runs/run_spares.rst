=====================================
Spare cells for release 1.3 (run 21)
=====================================

Run 21 lays out release 1.3's RTL (the base with ERROR_SUMMARY, as on main
since commit 5ae4d48) with the spare pool of the implementation plan,
section 13, from synthesis to GDS in the work tree's build at four threads,
with the flow of commit 912c8d7. Synthesis and the floorplan took 8 s,
placement 35 s, the tree 53 s, and routing, the ECO stage and the GDS
together about 2 minutes.

1 Attempts
==========

The placement stage settled after the changes below. Each was seen in the
stage log or the own checks of a first layout of the same netlist.

======= ================================================ ================================================
Attempt What was seen                                    Fix
======= ================================================ ================================================
1       six ties in each region where the plan counts    ties shared out by input pins among the fewest
        five: spares cut into sectors one by one left a  that hold 24 pins each (84 pins, four TIELOx1)
        fifth TIELOx1 group of a few pins
2       two spread clumps 8.8 and 6.9 um from a region   clump at the median of the tile's cells beyond
        centre, inside the clusters' reach               15 um of every region centre
3       fifo centre on the flit assembler's registers,   median of each unit's registers, then the
        67 um from the FIFO read side, and the four CRC  median of the units; CRC control takes its run,
        flags up to 65 um apart                          previous and saved words with the flags
4       scan and hand-off self-tests saw no broken       broken-chain case passes over flops whose SI is
        chain: the case tied the SI of the first flop    on a tie cell
        off ``scan_in``, a spare flop on no chain
======= ================================================ ================================================

A make call without ``NUM_THREADS=4`` on the command line ran synthesis,
the floorplan and placement once at the flow's 8 threads, for about 35 s,
before it was seen. The three stages were run again at 4 threads, and the
placed database came out byte for byte as before (its sum equals the one in
the tree stage's stamp), so the later stages stood.

2 Placement of the pool
=======================

The placement stage placed and fixed the pool as below (``place.log``).

::

  [INFO FLW-0070] spares: kept out of 2 pass-through boxes, 6 density limits and 490 congested gcells
  [INFO FLW-0073] spares: regs      50 cells and 5 ties within 4.8 um of (130.03, 95.35)
  [INFO FLW-0073] spares: replay    50 cells and 5 ties within 6.4 um of (73.55, 107.34)
  [INFO FLW-0073] spares: crc       50 cells and 5 ties within 5.2 um of (37.60, 33.02)
  [INFO FLW-0073] spares: queues    50 cells and 5 ties within 4.5 um of (183.96, 51.31)
  [INFO FLW-0073] spares: fifo      50 cells and 5 ties within 6.9 um of (47.41, 62.33)
  [INFO FLW-0076] spares: 290 cells (28 flops) and 33 ties placed and fixed, listed in build/dlrx/place/spares.tsv
  [INFO FLW-0077] spares: 28 pins of spare cells left out of the constraint check

The eight spread clumps each lie within 1.8 um of their points. The 28 pins
left out of the constraint check are the spare flops' clock pins, which
check_setup lists as unclocked. The spare check found every spare and tie of
the list in the final DEF with its master, place and ties, so none moved,
was resized or was removed. The route stage's congestion report lists five
gcells, all at x = 89.5 to 90.1 um in the pass-through strips below and
above W1, and the nearest spare stands 9.6 um from them. They are the five
gcell edges that its last global route left above the capacity it holds
back, all with free tracks (GRT-9010).
``runs/layout_spares.png``, written by ``make spares-picture``, shows the
pool on the floorplan view.

3 Results
=========

The table below gives run 21 beside release 1.2 (run 20). The sign-off
figures are those of its ``slack`` and ``clocks`` checks.

================================= ================== ==================
Figure                            Release 1.2        Run 21
================================= ================== ==================
placed cells (no taps, fill or    47,753             47,443, 323 of
macros)                                              them spares and
                                                     ties
standard-cell area without taps   7773.6 um2         7752.8 um2
setup WNS of ``clk`` at SS        +59.9 ps           +55.5 ps
(sign-off)
hold WNS at SS and FF (sign-off)  +27.2, +4.0 ps     +23.5, +4.5 ps
clock transition SS, TT, FF (own) 35.9, 30.1,        36.7, 32.9,
                                  28.9 ps            32.7 ps
``clk`` skew SS, FF (own)         25.7, 19.5 ps      37.1, 28.7 ps
hold-buffer area                  1.87%              1.47%
scan flops on the chains          11,366             11,366, and 28
                                                     spare flops off them
================================= ================== ==================

The placed-cell count of run 21 is ``runs/instance_classes_run_21.txt``.
The checks below were run on its final database, and all passed.

================================ ==============================================
Check                            Result
================================ ==============================================
own checks (``make own-checks``) all nine pass, the spare check among them
                                 (290 spares, 28 flops, 33 ties)
``make spares-selftest``         4 of 4 faults caught, each with its own message
``make scan-selftest``           both faults caught
``make equiv``                   equivalent (exit 0)
sign-off: structure, crossings,  all five pass; equivalence compares 11,372
equiv, lvs, rtl                  registers, which leaves out the spare flops,
                                 whose outputs are open
sign-off: slack, electrical,     all four pass
clocks, constrained
``make handoff-check``           19 of 19 pass, the spare list among them
``make handoff-check-selftest``  17 of 17 planted faults caught
``make power-split-selftest``    6 of 6 faults caught, on release 1.2's power
                                 table and DEF
================================ ==============================================

4 Not checked
=============

The whole sign-off was not run, so DRC, drop, power and the function checks
are not judged on this layout. With no sign-off power run, the power split
has no table of run 21, and its spare class was exercised only by the
instance count. ``clk`` skew rose to 37.1 ps at SS (bar 45.5 ps), against
27.7 ps on the first layout of this netlist with the spares; the spare flops
are on no clock net, and what moved the tree was not looked into. The
placed-cell bar holds on this layout, but without the register unit's clock
gates and the power work (implementation plan, section 13.3).
