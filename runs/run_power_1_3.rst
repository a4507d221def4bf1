======================================================
Power, pins and closure of release 1.3 (runs 22 to 29)
======================================================

Runs 22 to 29 lay out release 1.3 in the work tree's build at eight threads,
from synthesis to the final database in about five minutes each. Ideas were
judged by the power estimate of ``make power-estimate`` (implementation
plan, section 14.1), scaled to the sign-off by release 1.2's calibration,
and by the flow's own timing. Skew, clock transition and the mean arrival
were judged from the tree on by the own checks. Run 27 was signed off whole
in the work tree. The whole sign-off of run 29 was cut off when its machine
stopped, and its commit was signed off from a clean checkout as run 30
(runs/run_release_1_3.rst).

1 Runs
======

The table below lists the runs. Power is the scaled estimate of standard
cells on the final database unless marked. Setup is ``clk`` at SS in the
flow, and skew is the own check's at SS and FF.

==== ============================================== ========= ========= ============ ======== =======================
Run  Change                                         Power mW  Setup ps  Skew SS/FF   Cells    Result
==== ============================================== ========= ========= ============ ======== =======================
22   release 1.2's flow on the base with            13.05     +37.3     not judged   47,435   start of release 1.3
     ERROR_SUMMARY (commit 5ae4d48)
23   pass-through ports without port buffers        12.96     +39.5     not judged   47,119   kept
24   gated RTL (commit c18af00), spares, SLVT run   12.31     +56.5     32.9/21.7    47,028   skew over its bar
     drivers, scan-enable tree kept from setup
     repair, scan order fix
25   tree with -max_skew 20 ps                      not read  +33.9     30.2/18.3    47,922   dropped: clock
                                                                                              transition 46.6 ps
26   trees evened out by the layout tool's hook     12.08     +26.8     24.1/19.4    46,805   kept; setup short
27   setup margin 45 ps                             12.18,    +59.6     25.5/20.0    47,163   SIGNOFF PASS, but the
                                                    12.33 at                                  pins had moved
                                                    sign-off
28   pins at release 1.2's places                   not read  +50.0     23.8/16.2    48,655   over the cell bar
29   placer's own buffering taken back              11.87     +58.2     24.2/19.8    46,070   release candidate
==== ============================================== ========= ========= ============ ======== =======================

2 Causes and fixes
==================

Run 22 gave the cost of release 1.2's flow on the new RTL: 13.05 mW
estimated, against 13.148 mW at release 1.2's sign-off.

Run 23 built the pass-through ports without port buffers. The port-buffer
class fell from 0.37 to 0.09 mW estimated, but repair buffered the same
nets again, so the whole gained 0.09 mW. The same run tried four rules for
the runs over the macros, each judged by the slew at the north stage's D
pins. Routed on M6 and M7 the runs read up to 95 ps in the flow, held to M5
up to 90 ps, with twice the spacing on M4 to M7 up to 110 ps (the router took
runs down to M3 near their pins), and with a 0.12 um M5 width the detailed
router stopped at 34,691 violations after three passes. None was kept in
run 23.

Run 24 took in the gated RTL, the spares and three fixes. The run drivers
became INVx13 in SLVT (the flow's worst run slew fell from 75 to 69 ps), the
scan-enable tree got BUFx12f upper levels and was kept from setup repair,
and the scan stitching's 2-opt was made to end (section 3). Flop power fell
from 3.74 to 3.10 mW estimated. The ``clk`` skew at SS rose to 32.9 ps: the
latest flops were those of ``u_rd_queue.g_entry[24]`` behind their gate, 37
ps after the earliest. Run 25 bounded the tree's own skew at 20 ps, which
left 30.2 ps and raised the clock transition to 46.6 ps. Run 26 evened out
the standing trees once the leaf buffers had been sized up for slew, which
brought the skew to 24.1 ps at SS and 19.4 ps at FF. Setup then read +26.8
ps in the flow, on the gated counters' adders, so run 27 raised the setup
margin from 20 to 45 ps.

Run 27 passed the whole sign-off in the work tree (28 passed, setup +72.5
ps, hold +2.2 ps at FF, 12.33 mW of standard cells). Its hand-off LEF,
however, had 1,400 pins at other places than release 1.2's, because the
floorplan placed pins afresh for the new netlist. The sign-off's data
transition was 79.45 ps at ``u_passthru.stage_north[15]/D``, against 72.6 ps
for the next run, so two more rules were tried on the runs and judged by the
sign-off's own extraction (``--only parasitics,electrical,slack``). Held to
M5, 118 pins read over 80 ps (worst 108 ps), because every run then couples
to two switching neighbours along its whole length. With twice the spacing on
M5 to M7 and held to those layers, 2 pins read over 80 ps (worst 95 ps).
Neither was kept, and the run rule stays the router's default.

Run 28 placed every pin from release 1.2's LEF. Setup then met at
placement, so placement's setup repair, which had reworked the nets and
taken out 3,454 of the placer's buffers in run 27, changed almost nothing,
and the placed cells rose to 48,655. Run 29 has the placer take its own
buffering back (``-keep_resize_below_overflow 0``), so that repair buffers
the nets once, on their final places. Repair buffers fell from 15,665 to
12,192 and placed cells to 46,070, at +58.2 ps of setup.

3 Scan order
============

The clock-tree stage of run 24 ran for 32 minutes in one thread before it
was stopped. Debug lines in a copy of the scan script showed it in the
2-opt of a leaf's centres (``scan_walk``), on a clock gate's group of 80
flops. The centres are averages of flop places, so a move and its reverse
could both gain a fraction of a database unit by rounding, and the passes
never ended. A move must now gain half a unit, and the stage took its usual
minute.

4 Placement trials
==================

These trials on run 22's floorplan were judged at placement alone, and none
was kept. Each gain is the scaled estimate against run 22's placement at
10.29 mW.

=========================================== =========== ======================================
Trial                                       Change mW   Seen
=========================================== =========== ======================================
placer's own buffering taken back           -0.09       2,172 fewer cells, setup +32.0 ps
                                                        against +21.8 ps (taken up in run 29)
power priced in placement and repair        -0.14 and   setup -12.4 and +6.2 ps at placement
(area_per_power 1 and 3)                    -0.20
density 0.70 and 0.80, against 0.62         +0.69 and   setup -0.8 and +45.8 ps; no trend
                                            +0.08
no FAx1 in synthesis                        +0.02 (at   repair buffers -0.31 mW, logic +0.31
                                            the final)  mW; setup +16.0 ps
tree with a slew aim of 40 ps, against 33   -0.29 at    clock-tree power -0.22 mW; not kept,
                                            the tree    the clock transition bar is 43 ps
=========================================== =========== ======================================

5 Unchecked
===========

The estimate's scale was set once, on run 20, and run 27 read 12.18 mW
estimated against 12.33 mW at sign-off. Placement trials were judged on one
seed each. The sign-off's data transition was read only for runs 27 and the
two rules after it.
